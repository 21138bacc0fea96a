Partition sign-off with its record
==================================

The partition's full sign-off was run again with ``--record`` on the layout of
record 008, unchanged, to write its figures to ``runs/signoff.csv``
(``signoff run signoff/lrx_port.toml --record``, 1,109 s). Every check passed
or had nothing to judge::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 27 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    6 of 6 items passed, 45 s
  PASS  grid         7 of 7 items passed, 45 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  crossings    13 of 13 items passed, 132 s
  PASS  equiv        5 of 5 items passed, 197 s
  PASS  lvs          7 of 7 items passed, 234 s
  PASS  routing      6 of 6 items passed, 282 s
  PASS  electrical   19 of 19 items passed, 285 s
  PASS  parasitics   3 of 3 items passed, 287 s
  PASS  corners      14 of 14 items passed, 289 s
  PASS  slack        45 of 45 items passed, 290 s
  PASS  rtl          5 of 5 items passed, 393 s
  PASS  coverage     3 of 3 items passed, 523 s
  PASS  bench        17 of 17 items passed, 590 s
  PASS  drc          3 of 3 items passed, 827 s
  PASS  gatesim      22 of 22 items passed, 1002 s
  PASS  mutants      2 of 2 items passed, 1052 s
  PASS  power        5 of 5 items passed, 1071 s
  PASS  clocks       21 of 21 items passed, 1091 s
  PASS  constrained  26 of 26 items passed, 1091 s
  PASS  exceptions   3 of 3 items passed, 1091 s
  PASS  sdc          35 of 35 items passed, 1092 s
  PASS  ir           2 of 2 items passed, 1109 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The recorded figures include setup slack +112.2 ps and hold slack +8.1 ps
over all modes and corners, 9.75 mW, 3,407.6 um2 of cells in a 5,418.9 um2
outline and 17,002 synthesized cells. The levels check has nothing to judge at
the partition. At the top, the partition counts as signed off only through
this run, on the same GDS and RTL.
