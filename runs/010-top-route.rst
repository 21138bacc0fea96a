Top clock tree and route
========================

The top's own flip-flops were swapped to scan cells after the floorplan and
stitched after placement behind partition 7 on each of the eight chains. Its
clock trees are an ``fclk`` trunk along the egress band and, for each port, a
write-stage tree on the partition's ``qw_clk`` with the four SRAM write clocks
hung on the register tree. The figures below are from the flow's own reports
of the routed top at 20:31 (``make final-top``), with the partition's routed
views and the flow's extraction, so they are estimates until the top's
sign-off run.

================================= ================ =====================
Figure                            Value            Target
================================= ================ =====================
``fclk`` insertion, mean          301.3 ps
``fclk`` insertion, latest        361.1 ps         350 ps
``fclk`` spread (skew)            57.0 ps          80 ps
write stage after partition regs  57.3 to 60.9 ps  100 ps
SRAM wclk after partition regs    33.6 to 37.3 ps  100 ps
setup, SS, rate_a / rate_b        +31.1 / +32.8 ps
hold, FF, rate modes              +13.1 ps
hold, FF, scan_shift              -124.0 ps
global route overflow             4 tracks
router markers after route        3
================================= ================ =====================

The ``scan_shift`` hold misses end at the write stage's pointer registers,
whose data come from the partition's pins on the same ``scan_clk`` edge while
the write stage's clock arrives through the partition's ``qw_clk`` view arc
and the top's tree. Global route ended 4 tracks short on 4 gcell edges
(``GRT-9038``). The repair in that mode was not yet effective when this
record was written. The router left three markers after 25 rounds::

  [WARNING DRT-9910] 3 violations are left after 25 rounds; this layout does not close.

The scan shift simulation through all eight chains (6,460 to 6,467 cells a
chain), the four-state reset check and the switch-over simulation passed on
this routed netlist (``make checks-top``). The top's full sign-off was not run
on it.
