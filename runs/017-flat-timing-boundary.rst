Parasitics at the partition pins
================================

Flat timing reads the top's routed netlist with the partition's netlist in all
eight ``u_portK`` and times every mode with sign-off's parasitics of both
levels. The layouts are those of record 012 (partition) and record 014 (top,
the layout of record 013 with 11 ``fclk`` buffers swapped after routing). The
top's parasitics were extracted by sign-off from the layout before the swap,
which moved no wire. Until now the timer read the two SPEF files apart, the
top's once and the partition's once for each instance with
``read_spef -path u_portK``. On many nets that cross a partition's edge it
then lost part of the partition's capacitance.

Measurement
-----------

Eight nets at partition pins were read with ``report_net`` at SS, in both
directions and on three clocks, and compared with the totals that the two files
give for the same net (top net plus partition net):

================================ ===== ============= ============= ============
Partition pin                    Dir.  Files apart   Both files    Joined file
================================ ===== ============= ============= ============
``u_port7/nbr_credit_slots[14]`` out   1.656 fF      8.376 fF      8.376 fF
``u_port7/q_wdata[125]``         out   5.882 fF      10.932 fF     10.932 fF
``u_port3/q_wen``                out   5.544 fF      5.544 fF      5.544 fF
``u_port7/qw_clk`` (clock)       out   20.063 fF     20.075 fF     20.075 fF
``u_port0/pcs_rx_data[0]``       in    0.742 fF      0.742 fF      0.742 fF
``u_port5/ring_in_valid``        in    3.843 fF      3.843 fF      3.843 fF
``u_port7/pclk_a`` (clock)       in    1.110 fF      1.110 fF      1.110 fF
``u_port4/rclk`` (clock)         in    4.289 fF      4.289 fF      4.289 fF
================================ ===== ============= ============= ============

The first row is the top's ``nbr_credit_slots[140]``::

  Net net3982 (files apart)    Wire capacitance: 1.6559-1.6559
  Net net3982 (joined file)    Wire capacitance: 8.3759-8.3759

Its driver, the inverter ``u_port7/_16872_`` (INVx2), took 26.3 ps (fall) and
27.7 ps (rise) with the files apart and 48.2 and 53.2 ps with both levels'
load (``report_dcalc`` without constraints).

Cause
-----

The timer keeps a coupling capacitance only at a node that it finds on the
net being read. Read with ``-path``, the partition's port node is the
instance's pin, and the timer takes that pin's net to be the top's net, not
the partition's. Every coupling capacitance at the port node was therefore
dropped, while its grounded capacitance was kept. This rule is inferred from
the figures, which it explains on every net, and not from the timer's source.
Sign-off's extractor puts much of an output's coupling at the port node (6.72
fF of the 8.22 fF of ``nbr_credit_slots[14]``). The flow's extraction puts
about 0.1 fF there, which is why the loss showed only against sign-off's files
(record 016).

Over all 5,422 top nets at partition pins the loss equals the coupling
capacitance at the partition's port node, within 0.0001 fF. It hit 2,256 nets
(282 of the partition's 361 outputs, in each instance) and none of its 324
inputs, 929 fF in all. 272 nets lost more than 1 fF.

==================== ========= =========== ============ ==========
Nets at              Nets      Short       Lost, all    Worst
==================== ========= =========== ============ ==========
``q_wdata``          2,048     1,808       746.8 fF     5.05 fF
``nbr_credit_slots`` 144       104         152.1 fF     6.72 fF
``q_port_halt``      8         8           9.1 fF       1.14 fF
``q_port_clear``     8         8           7.5 fF       0.93 fF
``q_wptr_gray``      192       104         4.7 fF       0.07 fF
other outputs        488       224         8.7 fF       0.20 fF
inputs only          2,534     0           0            0
==================== ========= =========== ============ ==========

The 56 scan links between partitions count with the outputs, each being a
``scan_out`` of one partition and a ``scan_in`` of the next.

Fix
---

``scripts/flat_spef.py`` writes one SPEF of the whole design. Each top net at
a partition pin takes in the partition net behind that pin, and the two
networks meet at a new internal node in place of the pin. The partition's other
nets are copied under each instance's path. Once the networks were joined,
the same rule dropped a coupling capacitance at a load or driver pin inside
the partition, because that pin's net is the partition's and the network now
belongs to the top's net. Such a capacitance is
written as a grounded one on its pin, which is how the timer takes every
coupling capacitance when ``read_spef`` does not keep them.

``scripts/flat_timing.py`` makes the joined file from its copies of the two
files and keeps it while both are unchanged (about 90 s, 476 MB), and the session
reads it with one ``read_spef``. The session then checks every net at a
partition pin. Its wire capacitance in the timer must equal the top's total
plus the partition's, as each level's own file gives them, within 0.01% and
never less than 0.0001 fF. A net outside that, a partition pin on a net
missing from the table, and a driver with loads outside its parasitics each
fail the session. Every session of the run below gave::

  drivers of loaded nets without parasitics: 0, drivers with some loads outside their parasitics: 0
  nets at partition pins: 5422, with one level's parasitics only: 0, largest gap 0.0001 fF, partition pins missing from the table: 0

The largest gap is 0.00005 fF before rounding. The same comparison, run in a
separate session on the files read apart, found 2,256 nets outside the
tolerance.

``make flat-timing-boundary-case`` joins the top with a copy of the
partition's SPEF that lacks the net of ``nbr_credit_slots[14]`` and times
``rate_a`` at SS with it (1,058 s). The session fails and names all eight
nets::

  FAIL: 8 loaded nets without parasitics; 8 drivers with loads outside their parasitics; 8 of 5422 nets at partition pins without both levels' parasitics, first net3958 at 0.0000 fF against 0.184923 + 8.21637 fF

With that net gone the inverter inside has no parasitics, so the two older
checks fail as well. On the files read apart, which is the fault itself, the
new check fails alone, since no loaded driver lacks parasitics and none is
partly annotated there.

Before and after
----------------

Both runs read the same netlists, sign-off's parasitics of both levels and
the same constraints, with the scripts of commit 5f64a50 (files apart) and
commit c631331 (joined file).

=========== ====== ============== ============ ============ ==============
Mode        Corner Check          Files apart  Joined       Target
=========== ====== ============== ============ ============ ==============
rate_a      SS     setup WNS      +26.5 ps     +26.5 ps     no negative
rate_b      SS     setup WNS      +26.5 ps     +26.5 ps     no negative
scan_shift  SS     setup WNS      +4,510.9 ps  +4,511.3 ps  no negative
rate_a      FF     hold WNS       +11.3 ps     +11.3 ps     no negative
rate_b      FF     hold WNS       +11.3 ps     +11.3 ps     no negative
scan_shift  FF     hold WNS       +4.4 ps      +5.1 ps      no negative
rate_a      SS     port skew      82.7 ps      82.6 ps      100 ps
rate_b      SS     port skew      82.7 ps      82.6 ps      100 ps
rate_a      FF     port skew      46.8 ps      46.8 ps      100 ps
rate_b      FF     port skew      46.8 ps      46.8 ps      100 ps
rate_a      SS     ``fclk`` skew  48.6 ps      48.6 ps      80 ps
rate_a      SS     ``fclk`` ins.  314.5 ps     314.5 ps     350 ps
rate_a      FF     ``fclk`` skew  30.5 ps      30.5 ps      80 ps
rate_a      FF     ``fclk`` ins.  186.3 ps     186.3 ps     350 ps
=========== ====== ============== ============ ============ ==============

``rate_b`` gives the same ``fclk`` figures as ``rate_a``. The load that was
lost sits on partition outputs, whose paths have far more slack than the
worst. For the paths through partition pins, a copy of each session script
listed the worst path to each endpoint through a partition pin, in ``rate_a``
on both readings. At SS 313 of 5,689 endpoints lost more than 5 ps of setup slack and
none gained as much, and every endpoint that lost more than 0.5 ps still has
138.5 ps or more. At FF 184 of 5,225 gained more than 5 ps of hold slack and
none lost more than 1.6 ps. In ``scan_shift`` the worst hold path enters
``u_port7`` at ``pcs_rx_data[2013]``, and it moved by +0.7 ps for the reason
given below for the inputs.

============================================================= ===== ========== ========== ==========
Path (``rate_a``)                                             Check Apart      Joined     Moved
============================================================= ===== ========== ========== ==========
``u_port2`` ``q_wdata[23]`` to the write stage                setup +607.8 ps  +563.5 ps  -44.3 ps
``u_port7`` ``credit_slots[14]`` to ``nbr_credit_slots[140]`` setup +190.1 ps  +147.7 ps  -42.4 ps
``u_port7`` ``q_wdata[125]`` to the write stage               setup +490.0 ps  +457.6 ps  -32.4 ps
worst through a partition pin                                 setup +137.1 ps  +137.4 ps  +0.3 ps
``u_port7`` ``credit_slots[14]`` to ``nbr_credit_slots[140]`` hold  +99.7 ps   +118.3 ps  +18.6 ps
``u_port2`` ``q_wdata[23]`` to the write stage                hold  +63.4 ps   +78.8 ps   +15.4 ps
``pcs_rx_data[631]`` to ``u_port2`` ``in_data[119]``          hold  +49.9 ps   +48.3 ps   -1.6 ps
worst through a partition pin                                 hold  +32.7 ps   +31.3 ps   -1.4 ps
============================================================= ===== ========== ========== ==========

Setup is at SS and hold at FF. The worst setup path through a partition pin
was ``nbr_tag[20]`` into ``u_port2`` and is now ``u_port1``'s
``credit_slots[16]`` to ``nbr_credit_slots[34]``. The worst hold path was
``pcs_rx_data[2013]`` into ``u_port7`` and is now ``pcs_rx_data[732]`` into
``u_port2``. The inputs moved by up to 1.6 ps although their nets did not
change. Their budgets are set at the port clock's mean arrival, and the sink
taken for it is now another one (at FF a write-stage register at 199.6 ps
in place of a partition register at 201.2 ps).

Run times
---------

Both runs went side by side with one session each, on a machine busy with
other work.

======================== ============ ============
Step                     Files apart  Joined
======================== ============ ============
joining the SPEF files   -            89 s
``rate_a``, SS           880 s        992 s
``rate_b``, SS           959 s        1,042 s
``scan_shift``, SS       788 s        789 s
``rate_a``, FF           920 s        882 s
``rate_b``, FF           816 s        767 s
``scan_shift``, FF       570 s        708 s
whole run                4,940 s      5,275 s
======================== ============ ============

Reading the parasitics and checking them took 77 to 121 s a session with the
files apart and 101 to 141 s joined. The joined file is kept in
``build/checks/flat_timing/joined_*`` and made again only when one of its two
inputs changes.

Not checked
-----------

* The check compares each net's total capacitance. The shape of the joined
  network was read with ``report_net`` and ``report_dcalc`` on eight nets,
  and the driver check finds a load outside its driver's network, but a wrong
  resistance inside a joined net would not fail the check. The joined file
  was not compared with an extraction of the merged layout.
* The check was seen to fail on one bad input, a partition net left out. A
  join that keeps every total but misplaces a node was not tried.
* Coupling capacitance at pins inside the partition on joined nets is written
  as grounded capacitance. That is what the timer does with every coupling
  capacitance here, but a crosstalk analysis that keeps coupling
  (``read_spef -keep_capacitive_coupling``) would need it kept.
* A partition port with no net inside would fail the check, since its top net
  would carry one level only. The partition has none.
* Sign-off writes the same parasitics for SS and FF (one extraction, the
  corner is in the Liberty), so one joined file served both corners.
* Paths at the SRAM pins rest on the memory's typical-only view and are
  estimates. The worst setup path of ``rate_a`` at SS (+26.5 ps, from
  ``eg_ready[4]`` to ``u_queue4``'s read side) and its worst hold path at FF
  (+11.3 ps, between two ``fclk`` registers of ``u_queue3``'s read side)
  touch no SRAM pin. The worst paths of ``rate_b`` were not read.
