Shift constraints at qw_clk and the rows above the partitions
=============================================================

The partition's ``scan_shift`` constraints put the shift output delay on
every output, ``qw_clk`` included. ``qw_clk`` is ``scan_clk`` forwarded to the
top's write stage, so a session that timed ``scan_shift`` alone took the
clock's own path to the pin as data and showed a hold miss of 215.6 ps in the
handed-off ``lrx_port_scan_shift.sdc`` (record 016). The flow had hidden the
same check with a false hold path at that pin. ``qw_clk`` is now left out of
the shift output delays, and the flow's false path is gone with it.

The partition
-------------

Nothing in the partition's layout depends on that check, but the repair stage
saw a different worst setup slack in ``scan_shift`` (4,808.8 ps against
795.4 ps, the clock path taken as data) and took other decisions. From there
on the partition differs from release 1.0. Its flow figures:

=========================== ============ ============
Figure (flow, final)        Release 1.0  Now
=========================== ============ ============
setup, ``rate_a``, SS       +115.8 ps    +115.0 ps
setup, ``rate_b``, SS       +187.5 ps    +169.5 ps
setup, ``scan_shift``, SS   +799.3 ps    +4,844.0 ps
hold, FF                    +11.7 ps     +13.0 ps
hold, ``scan_shift``, SS    +33.1 ps     +31.4 ps
router markers              0            0
=========================== ============ ============

The new partition timing views then moved the top's timing-driven placement,
and the top's route, which had closed only as built (review row B6), left 19
markers.

The top's route
---------------

Every marker lay in the rows between the partitions and the SRAM row or at
the pin edge of port 0's fourth SRAM. Those rows were 4.32 um high, of which
the 1 um halos of the partitions and the SRAMs left 2.32 um of rows, and they
were full: 964 um2 of cells in 967 um2 of rows in the routed top of record
020. The SRAM channels were full as well (2,634 of 2,643 um2), the egress
band 83% and the port buffer band under the partitions 21%. In the failed
route port 0's write data had 307 repair buffers against 189 to 268 in the
other ports, and 226 of port 0's buffers had been pushed below the band into
the channel between partitions 0 and 1 (125 in port 1, at most 53 in the
others). The west pins (ring, resets, test and scan outputs) sat in front of
the SRAM row, which blocks the layers below M5, so their wires went down the
3 um gap west of the first SRAM into the same rows.

Each attempt below was built from the floorplan through detailed routing, at
the flow's thread count, on the new partition.

1. The ring clock's test mux, beside which the tree stage puts the 19 balance
   buffers of the scan clock, was held at the band's west end. 12 markers,
   now at port 6 in the same rows.
2. The west pins moved beside the egress band. 9 markers, at ports 0 and 1.
3. The rows between the partitions and the SRAMs grew to 6.48 um, taken from
   the port buffer band, which became 2.16 um. The die and the SRAM row stayed
   where they were. The rows were 40% full after the repair stage, the route
   took 182 s against 621 s, and 2 cut spacing markers were left on V3 at
   port 0's fourth SRAM pin edge.
4. As 3, with V3 also kept off the SRAM pin edge. 2 markers, on V4 and M2,
   at the same pin edge.
5. As 3, with port logic allowed into the rows above the partitions. The
   scan stitch stopped on a chain that went from port 6's write stage to
   port 7's, a crossing that the constraints do not bound.
6. As 3, with the west pins beside the egress band (2 and 3 together). No
   marker, in 155 s.

On the routed database of attempt 3 a third call of the router with another
seed, one with wires allowed off the tracks, and one after taking up the
wires of the two marker nets each left 2 markers or more, so the last
markers were not a matter of the router's effort.

The scan stitch also had to change: it took the ring node last within each
port column, and with the ring node no longer in column 0 a ring flip-flop
was followed by fabric ones. The ring flip-flops of each chain now come last
wherever they lie, behind a fabric flip-flop.

The changes
-----------

Attempt 6 is committed as three changes: the rows (``sram_gap`` 6.46 um and
``port_row_band`` 2.16 um in ``flow/alewife_lrx/settings.tcl``), the west
pins (``flow/alewife_lrx/pins.tcl``) and the scan stitch
(``flow/alewife_lrx/scan_stitch.tcl``). The die, the SRAM row, the partition
pitch and the pins of the south and north edges stay where they were. The
partitions sit 2.16 um lower, and so do the ``scan_in`` pins beside
partition 0. The 34 other west pins now start at y = 176.460 um.

In the routed top the rows between the partitions and the SRAMs are 64%
full (1,157 of 1,819 um2), the port buffer band 58% and the SRAM channels
99%.

Whether the route now closes by chance was probed with two more builds of
the same floorplan, which were not committed. With the partition of release
1.0 the route left no marker, though ``rate_a`` missed setup at SS at 15
ends, by up to 50.1 ps at port 1's ``nbr_credit_slots``. That partition had
met those outputs with about 20 ps under the old floorplan. With another draw of global
placement the route left no marker, and one ``scan_shift`` hold end missed by
0.3 ps at SS in the flow's timing. A build at another thread count gave the
same routed DEF, so the router does not depend on it.

The clean run
-------------

``make signoff`` in a fresh clone of commit 3809ead, with ``build/`` and HOME
empty, took 1 hour 34 minutes. Both levels gave SIGNOFF PASS (partition 27
checks, top 29) and every project check passed::

  SIGNOFF PASS lrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS alewife_lrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote 17 figures to ``runs/signoff.csv`` at each level. The
routed top of that run is byte for byte the one of attempt 6 (``route.def``
sha256 939728aca12f...).

=================================== ================ ================
Figure                              Record 020       Record 021
=================================== ================ ================
partition setup, SS, A / B          +123.3 / +189.6  +121.8 / +170.3
partition hold, FF                  +11.5 ps         +13.0 ps
top setup, SS                       +16.4 ps         +31.4 ps
top hold, worst                     +9.4 ps          +4.9 ps
                                                     (``scan_shift``, SS)
flat timing setup / hold / shift    +26.5 / +11.3 /  +32.4 / +11.3 /
hold                                +5.1 ps          +6.6 ps
port clock to write stage, flat     82.6 ps          90.4 ps
``fclk`` skew / insertion, flat     48.6 / 314.5 ps  53.0 / 317.1 ps
IR drop, partition / top            0.234 / 1.66%    0.275 / 1.37%
power, ``rate_a``, TT (estimate)    347.8 mW         347.2 mW
top wire length                     483,345 um       432,979 um
top placed cells                    69,107           69,356
handed-off partition shift hold     -215.6 ps        +29.9 ps
views against flat timing           within 3.8 ps    within 9.3 ps
=================================== ================ ================

The worst hold of the top is now the path from ``rst_ring_n`` to the first
stage of the ring's reset synchronizer in ``scan_shift`` at SS, with 4.9 ps,
since that pin moved north with the ring node. The largest gap between the
top's timing models and flat timing is the hold check of ``eg_ready`` at SS,
where the model is 9.3 ps pessimistic, within the 10 ps tolerance.

Not done
--------

The SRAM channels remain full, because most of the top's 20,513 hold cells
sit at the SRAM write pins, which the memory's typical-only view asks for.
The hold miss of the release 1.0 partition under the new floorplan and the
near misses of the placement probe were not pursued, because neither build
is the committed one.
