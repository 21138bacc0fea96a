Partition sign-off after the clock tap change
=============================================

The partition was rebuilt with the ``qw_clk`` tap of record 011 and with
signal routing from M2, and its full sign-off was run with ``--record`` on
commit 94f71d5 (``signoff run signoff/lrx_port.toml --record -j 6``, 2,001 s
beside a top layout run). A run on the layout before the route change
(d9a4912) had failed ``drc`` alone, on one V0.M1.AUX.3 marker.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 49 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  structure    6 of 6 items passed, 55 s
  PASS  lvs          7 of 7 items passed, 179 s
  PASS  equiv        5 of 5 items passed, 223 s
  PASS  crossings    13 of 13 items passed, 413 s
  PASS  routing      6 of 6 items passed, 507 s
  PASS  parasitics   3 of 3 items passed, 567 s
  PASS  electrical   19 of 19 items passed, 568 s
  PASS  slack        45 of 45 items passed, 569 s
  PASS  corners      14 of 14 items passed, 569 s
  PASS  grid         7 of 7 items passed, 642 s
  PASS  bench        17 of 17 items passed, 741 s
  PASS  rtl          5 of 5 items passed, 947 s
  PASS  power        5 of 5 items passed, 1374 s
  PASS  coverage     3 of 3 items passed, 1457 s
  PASS  drc          3 of 3 items passed, 1549 s
  PASS  ir           2 of 2 items passed, 1576 s
  PASS  gatesim      22 of 22 items passed, 1649 s
  PASS  mutants      2 of 2 items passed, 1864 s
  PASS  clocks       21 of 21 items passed, 2000 s
  PASS  constrained  26 of 26 items passed, 2000 s
  PASS  exceptions   3 of 3 items passed, 2000 s
  PASS  sdc          35 of 35 items passed, 2001 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================== ============ ============
Figure                         Record 009   This run
============================== ============ ============
setup slack, worst (SS)        +112.2 ps    +123.3 ps
setup slack, rate_b (SS)       -            +189.6 ps
hold slack, worst (FF)         +8.1 ps      +11.5 ps
power                          9.75 mW      9.78 mW
cell area                      3,407.6 um2  3,422.4 um2
wire length                    147,507 um   142,917 um
static IR drop                 0.258%       0.234%
utilization                    68.0%        68.3%
============================== ============ ============

The project's own checks on this routed netlist pass: scan shift through all
eight chains, the four-state reset check, the switch-over simulation with
functional models and, after the change to the timed runs' delay files in
06f8349, with delays at SS and FF (narrowest pulses 506.6 ps high and 491.1 ps
low at FF, against the 490 ps bound). The port clock check gives skew 34.3 ps
(target 80 ps), latest insertion 463.1 ps (target 595 ps) and a ``qw_clk``
lead of 179.9 ps at SS. The SLVT share is 0% of 21,919 cells.
