fclk insertion
==============

In the top of record 013 ``fclk`` reached its latest register 352.3 ps after the
pin at SS with sign-off's parasitics, and 347.5 ps with the flow's own
extraction, against the 350 ps target. The latest sink is in port 0's read
side (``u_queue0.u_read.tail[1]``), at the far west end of the trunk. The
latest SRAM read clock arrived at 301.4 ps.

Reading the path
----------------

The late clock path of that register at SS, read in the timer with the top's
netlist and sign-off's parasitics, splits as below. Cell delay is 316.8 ps of
the 352.3 ps and wire delay 35.5 ps.

============================= ============== ========= ======== ========== ==========
Stage                         Cell           Load (fF) Fanout   Cell (ps)  Wire (ps)
============================= ============== ========= ======== ========== ==========
pin ``fclk``                                                               1.5
test mux ``u_test_fclk``      AO22x2         3.3       1        43.0       0.9
first trunk level             BUFx24         30.0      2        47.6       12.5
second trunk level            BUFx24         27.6      4        53.2       9.6
column tap ``fclk_tap0``      BUFx24         41.0      13       55.6       6.6
branch                        BUFx16f        42.3      8        56.8       2.3
leaf                          BUFx8          15.3      24       60.6       2.1
============================= ============== ========= ======== ========== ==========

The first trunk net runs 196 um on M6, the second level's nets 148 um each on
M6, and the tap nets about 55 um on M6, 32 um on M5 and 15 um on M7, all with
the tree builder's double-spacing rule. A wire twice as wide would take a few
picoseconds off the 35.5 ps. The cells are the cost: six stages of 43 to 61 ps,
each driving 15 to 42 fF.

Attempts
--------

Each attempt was built from the floorplan through detailed routing, at the
same thread count, from the same partition.

1. One stage fewer. The trunk's first level was moved beside the root, two
   buffers each driving four taps across half the band. Insertion fell to
   334.6 ps in the flow, but the near columns came 30 ps ahead of the outer
   ones and the skew rose from 43 to 75.7 ps, near the 80 ps target. The
   route closed, in 1,097 s against 313 s, but setup missed by 12.9 ps at SS
   and scan shift hold by 9.1 ps at FF. One buffer driving all eight taps
   left 83 router markers and 32 shorts.
2. Stronger stages at the tree stage. The trunk and taps in the kit's low
   threshold voltage left 148 router markers. With the kit's delay cells free
   for hold repair as well (14,431 hold buffers against 16,950) the route
   left 66.
3. Room at the cause of the markers. In every failed route the markers lay
   within 30 um of one spot, at the west end of the band between the
   partitions and the SRAMs (x 30 to 60 um, y 100 to 140 um). That band is
   4.32 um high and carries every partition's queue pins, the ring node and
   the ring clock's test mux with the 17 to 19 buffers that set its arrival in
   ``scan_shift``. With those buffers moved down the channel between
   partitions 0 and 1, the route left 423 markers, now over partition 0.

Any change to the clock tree before routing moves the scan clock's balance
and with it hold repair, and the route of that crowded corner did not close
again. The route of record 013 is reproduced exactly by the flow (the routed
DEF's checksum is unchanged), so the fix is made after routing.

Fix
---

A new stage, ``eco`` (``flow/alewife_lrx/eco.tcl``), reads the routed
database and swaps the eleven trunk and tap buffers of ``fclk`` to the same
cell in the low threshold voltage. Both flavors share their layout and pins,
which the stage checks before each swap, so no wire moves. The finish stage
then fills and extracts as before. Three stages become about 12 ps faster
each, and every ``fclk`` sink moves by the same amount, so no path between
two ``fclk`` sinks changes.

=============================== ========== ==========
Path stage, late, SS            Before     After
=============================== ========== ==========
first trunk level               47.6 ps    37.4 ps
second trunk level              53.2 ps    40.3 ps
column tap                      55.6 ps    42.7 ps
branch (sharper input)          56.8 ps    55.1 ps
latest register                 352.3 ps   314.5 ps
=============================== ========== ==========

Timed with the same wiring and sign-off's parasitics of record 013 (the timer,
top netlist with the cells replaced):

=============================== ========== ==========
Figure                          Before     After
=============================== ========== ==========
fclk latest register, SS        352.3 ps   314.5 ps
fclk latest SRAM read clock, SS 301.4 ps   263.9 ps
fclk skew, SS                   44.4 ps    44.2 ps
setup, rate_a, SS               +16.4 ps   +16.4 ps
hold, rate_a, FF                +11.3 ps   +11.3 ps
hold, scan_shift, FF            +3.7 ps    +14.3 ps
hold, scan_shift, SS            +23.7 ps   +21.1 ps
=============================== ========== ==========

The flow's own report gives 310.8 ps at SS (from 347.5 ps), the SRAM read
clocks at 259.9 ps and the skew at 43.3 ps. Sign-off's extraction read 3.7 to
4.8 ps later than the flow's on this path, so the margin to the target is
about 35 ps.

Not done
--------

Wider trunk wires were not tried, since the wires hold a tenth of the delay.
The crowding at the west end of the band remains: a change to the top that
moves cells before routing can meet it again.
