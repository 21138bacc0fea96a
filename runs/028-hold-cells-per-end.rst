One delay cell per hold end at the top
======================================

Record 027 found release 1.3's 9,061 hold cells in 5,602 chains, most of
them built from the smallest free cell, and 3,365 of them placed by the route
stage after its slew repair had buffered 1,914 nets into and over the
partitions and SRAMs for sharper edges. A single HB3xp67 at an SRAM
write-data pin that missed hold by 21.9 ps at FF met it with 16.7 ps to spare
and kept 649 ps of setup slack, where the repair had left that end short
when it was given HB3xp67 alone.

Fix
---

Two changes to the top's flow, judged at the hold repair and the route:

* Ahead of the repair's own hold repair, at the repair and the route stage,
  every end below the 16 ps margin in any mode at SS or FF gets one delay cell
  at its pin, HB1xp67 first, grown to HB2xp67 and then HB3xp67 where the end
  is still short (``flow/alewife_lrx/hold_ends.tcl``). Ends with less than
  150 ps of setup slack at SS, or on a net kept from repairs, are left to the
  repair, since HB3xp67 adds up to 121 ps there. The repair then pads what is
  left.
* The route stage no longer buffers nets near blocks for sharper edges. The
  sign-off timing has no coupling delay and no limit asks for those edges
  (the setting is in ``tools/top.mk``).

Neither alone serves. With the delay cells alone (run a) the route stage's
hold repair placed 4,406 cells after its edge repair, and the second change
alone raised the hold cells (record 027, run b).

Runs
----

Each run is the top's flow from the stage that changed, with release 1.3's
partition. Figures are ``make area`` and the flow's extraction of the
finished top (worst setup in ``rate_a`` at SS, worst hold at FF in
``rate_a`` and ``scan_shift``). Run f is the flow as committed.

=== ============================================== ========= ========= ======= ================= ============
Run Change                                         Hold      Placed    Fill    Setup / hold (ps) Kept
                                                   cells     cells
=== ============================================== ========= ========= ======= ================= ============
\-  release 1.3                                    9,061     55,847    91.8%   +10.6 / +14.4,    \-
                                                                               +10.3 scan
a   one delay cell per end                         9,936     57,133    94.3%   +21.6 / +14.6,    no: route
                                                                               +7.6 scan         stage pads
                                                                                                 again
b   a, and no edge repair near blocks              5,689     48,910    86.7%   +3.9 / +13.3,     no: slew at
                                                                               +13.3 scan        SE pins
c   b, cells aimed 4 ps past the margin            5,716     48,950    85.8%   +0.8 / +16.0,     no: setup
                                                                               +13.0 scan
d   b, the repair stage's own repair to 0 ps       4,767     47,989    85.1%   +7.9 / +13.8,     not yet
                                                                               +6.7 scan
e   c and d                                        5,341     48,558    85.7%   +8.3 / +15.0,     no
                                                                               +6.2 scan
f   b, scan enable trees repaired on the library   5,693     48,937    86.8%   +13.9 / +13.3,    yes
    limits at the route stage                                                  +13.3 scan
=== ============================================== ========= ========= ======= ================= ============

In run a the repair stage placed 3,240 delay cells for 3,319 ends and its
own repair 1,693 more, and the route stage 4,406. In run f the route stage
placed 77 delay cells and the repair 558.

Run b's sign-off failed ``electrical`` at SS in all three modes::

  fail slew/rate_a/SS: 47 pins over; worst u_queue6.u_read.g_entry[0].u_entry_gate.u_cell_3/SE 0.3354 ns (at most 0.32)

The scan enable and test mode trees are held constant by case analysis in
every mode, so no repair under the constraints sees their slews. The scan
stitch buffers them with the case analysis lifted. In release 1.3 these pins
met the limit, most likely because the edge repair near blocks also buffered
those nets, which was not traced. Run f repairs the trees on the library
limits at the route stage, before the constraints are read (31 buffers on 15
nets), and sign-off's electrical check then passed (``--only electrical`` on
run f's layout).

The repair still adds a cell behind about 1,100 of the 2,048 SRAM write-data
pins in runs b and f, although the delay cell there already meets the margin by the same
estimate. The repair appears to aim past its margin on a placement, for the
wires to come. Run d lets it repair only what misses hold outright at the
repair stage and leaves the margin to the route stage. That gave the fewest
cells and 85.1% of the channel rows, but 6.7 ps of hold in ``scan_shift`` at
FF by the flow's extraction. It was not signed off, and stays for the next
run.

Result
------

Run f against release 1.3, by ``make area`` on the routed top:

=========================================== ======= ======= ==================================== ======= =======
Endpoints delayed                           Run f   1.3     Rows                                 Run f   1.3
=========================================== ======= ======= ==================================== ======= =======
SRAM ``wdata_in``                           3,172   3,288   logic channels of the SRAM row       4,148   5,853
SRAM address and enable pins                306     215     egress band                          1,090   1,468
flip-flop data inputs                       1,037   3,748   between the partitions and the SRAMs 87      1,116
flip-flop scan inputs (SI)                  707     644     port buffer band                     368     624
output ports                                454     900
several kinds                               17      266
=========================================== ======= ======= ==================================== ======= =======

The repair buffers fell from 12,704 to 9,160 and the hold cells' area from
620.1 to 383.9 um2. The channel rows hold 1,338.1 um2 of flip-flops (50.2%),
279.0 of hold cells (10.5%), 273.8 of logic, 194.1 of repair buffers, 116.6
of taps and 86.8 of clock gates.

Sign-off
--------

``make signoff`` at commit be1a259, with the partition of release 1.1 and its
tag drop ECO as before, gave SIGNOFF PASS for ``lrx_port`` (27 checks
passed), ``alewife_lrx`` (29), ``lrx_port_eco`` (29) and ``alewife_lrx_eco``
(31), and wrote the new top figures to ``runs/signoff.csv``, in 1 hour 50
minutes. Of the 59 project check results, 57 passed, and ``make area`` failed
in the release's and the ECO's build on the channel fill alone. The ECO top's
DEF equals the top's, and its power is 321.4 mW against 322.9 mW. The top's worst slacks, in ps, beside release 1.3's:

============== ================ ================ ================
Check          ``rate_a``       ``rate_b``       ``scan_shift``
============== ================ ================ ================
setup, SS      +14.1 (+15.9)    +14.1 (+15.9)    +4,594.0
hold, SS       +44.8 (+44.9)    +43.8 (+43.8)    +22.5 (+21.0)
hold, FF       +12.6 (+14.0)    +12.6 (+14.0)    +12.6 (+12.4)
============== ================ ================ ================

Power in ``rate_a`` at TT is 340.9 mW against 343.0 mW, of which the top's own
cells take 31.8 mW against 33.9 mW (estimates on the SRAM's typical-only
view). The static IR drop is 1.37% as before. Flat timing across both levels
passed with +14.7 ps of setup and +8.6 ps of hold in the rate modes, +6.9 ps
of hold in ``scan_shift``, 91.1 ps of port clock skew to the write stage and
52.2 / 316.4 ps of ``fclk`` skew and insertion. The top's clock check gives
45.6 / 312.1 ps for ``fclk`` at SS and the SRAM write clocks 76 ps ahead of
the partition's registers, as before.

Not checked: run d was neither signed off nor given flat timing, and the
effect of the delay cells on the hold margin's measured gap (record 025) was
not measured again. The release run from a fresh clone has not been made for
this commit.
