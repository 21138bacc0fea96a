Partition clock tree, route and sign-off
========================================

The partition went from detailed placement to GDS with the stages ``cts``,
``repair``, ``route`` and ``finish`` (``make -f flow/lrx_port.mk final-port``,
6 threads, about 8.5 minutes from the floorplan), and the full sign-off ran on
the result (``signoff run signoff/lrx_port.toml``, 2,231 s).

The port clock tree has a BUFx12f root and M5 wire estimates. ``qw_clk`` is
taken off the root before the tree is built and driven by a BUFx6f from an
ungated leaf net, aimed 60 ps ahead of the registers' mean arrival so that the
top's two buffer levels bring the write stage and the SRAM clocks level with
the partition's registers. Extracted, at the slow corner:

================== ========== ========== ============ ==========
Clock, mode        Mean       Skew       Latest       qw_clk lead
================== ========== ========== ============ ==========
pclk_a, rate_a     366.6 ps   32.8 ps    412.9 ps     52.7 ps
pclk_b, rate_b     364.1 ps   32.8 ps    410.8 ps
================== ========== ========== ============ ==========

Before repair, hold at the fast corner missed by up to 151.6 ps, mostly on
scan paths from the clock mux's early-clocked flip-flops into the port
domain. Repair at both corners in all three modes added 2,950 hold buffers.
Global route had no overflow (32% usage). The first detailed route left three
markers, which were cleared by padding the cells around them and rerouting
their nets.

Three sign-off attempts were stopped early and their causes fixed: eight
pass-through buffers left by the scan stitch kept the ``scan_out`` net names
and read as second drivers (the stitch now removes them), one router marker
remained, and one run read a GDS older than its netlist. The fourth run::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lrx_port: run once with --record, and commit it
  SIGNOFF FAIL lrx_port (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

================================== ============
Figure                             Value
================================== ============
setup slack, SS, rate_a            +112 ps
setup slack, SS, rate_b            +177 ps
hold slack, FF, rate modes         +12.7 ps
hold slack, FF, scan_shift         +8.1 ps
static IR drop                     0.258%
power                              9.75 mW
placed cells                       22,468
utilization                        68.0%
DRC violations                     0
================================== ============

The thinnest hold path runs from ``rst_ring_n`` into the first stage of the
ring reset's synchronizer on the port clock. The only failing item is the
record of figures, which a run with ``--record`` writes (record 009).
