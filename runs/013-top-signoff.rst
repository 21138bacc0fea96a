Top sign-off
============

The top was built again on the partition of record 012, with the write-stage
inputs free for repair and the ``fclk`` taps at x24 and branches at x16f
(commit e7a450d; ``make final-top``, route 313 s). The router left no marker,
antenna or wiring fault. The flow's own final timing, on its extraction:

=========== ============ ============ =================
Mode        Setup, SS    Hold, FF     Hold, SS
=========== ============ ============ =================
rate_a      +12.2 ps     +12.4 ps     +42.9 ps
rate_b      +13.3 ps     +12.4 ps     +42.9 ps
scan_shift  +4,488.8 ps  +2.6 ps      +22.2 ps
=========== ============ ============ =================

Sign-off
--------

A full run on commit 1fa78ef (``signoff run signoff/alewife_lrx.toml -j 8``,
4,709 s) passed every check but ``record``, since ``runs/signoff.csv`` had no
row for the top yet::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 48 s
  PASS  placement    4 of 4 items passed, 72 s
  PASS  structure    6 of 6 items passed, 76 s
  PASS  design       14 of 14 items passed, 98 s
  PASS  grid         7 of 7 items passed, 343 s
  PASS  equiv        6 of 6 items passed, 454 s
  PASS  parasitics   3 of 3 items passed, 607 s
  PASS  electrical   19 of 19 items passed, 609 s
  PASS  slack        54 of 54 items passed, 613 s
  PASS  corners      14 of 14 items passed, 613 s
  PASS  rtl          6 of 6 items passed, 631 s
  PASS  lvs          7 of 7 items passed, 647 s
  PASS  crossings    11 of 11 items passed, 723 s
  PASS  routing      6 of 6 items passed, 1081 s
  PASS  power        20 of 20 items passed, 1121 s
  PASS  macros       11 of 11 items passed, 1140 s
  PASS  bench        32 of 32 items passed, 1146 s
  PASS  coverage     3 of 3 items passed, 1280 s
  PASS  ir           2 of 2 items passed, 1645 s
  PASS  gatesim      22 of 22 items passed, 1815 s
  PASS  drc          3 of 3 items passed, 3677 s
  PASS  mutants      2 of 2 items passed, 3979 s
  PASS  exceptions   3 of 3 items passed, 4673 s
  PASS  clocks       21 of 21 items passed, 4674 s
  PASS  sdc          50 of 50 items passed, 4702 s
  PASS  constrained  26 of 26 items passed, 4709 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL alewife_lrx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +16.4 ps (rate_a) and +17.5 ps (rate_b) at SS, hold
+11.3 ps at FF in the rate modes and +3.7 ps in ``scan_shift``, static IR
drop 1.66% (11.6 mV), 347.7 mW of which 309.2 mW in the SRAMs, 69,107 placed
cells, 84.9% utilization of the core with the macros. Coverage is 100% of
lines and 99.6% of branches; 26 of 30 mutants are caught (control 19 of 20).
The SRAM figures rest on the memory's typical-only view and are estimates.

An earlier run on e7a450d had failed ``crossings`` and ``slack``. Crossings
saw the partitions' asynchronous inputs end at block pins, which are no
flip-flops, and the scan path between partitions in the rate modes; these
are now listed at the partition pins (the synchronizers inside are checked
by the partition's own run). Slack failed only because the open list still
held a row for the hold misses of record 011, under which nothing failed any
more.

The run with ``--record`` on 1cb3173 (``-j 14``, 4,548 s) wrote that row and
passed, with the same figures::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 44 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 71 s
  PASS  placement    4 of 4 items passed, 92 s
  PASS  design       14 of 14 items passed, 106 s
  PASS  grid         7 of 7 items passed, 197 s
  PASS  bench        32 of 32 items passed, 232 s
  PASS  equiv        6 of 6 items passed, 248 s
  PASS  crossings    11 of 11 items passed, 274 s
  PASS  coverage     3 of 3 items passed, 276 s
  PASS  macros       11 of 11 items passed, 293 s
  PASS  rtl          6 of 6 items passed, 347 s
  PASS  parasitics   3 of 3 items passed, 549 s
  PASS  electrical   19 of 19 items passed, 553 s
  PASS  corners      14 of 14 items passed, 560 s
  PASS  slack        54 of 54 items passed, 562 s
  PASS  gatesim      22 of 22 items passed, 789 s
  PASS  routing      6 of 6 items passed, 803 s
  PASS  power        20 of 20 items passed, 823 s
  PASS  lvs          7 of 7 items passed, 831 s
  PASS  ir           2 of 2 items passed, 1154 s
  PASS  mutants      2 of 2 items passed, 2304 s
  PASS  drc          3 of 3 items passed, 2315 s
  PASS  exceptions   3 of 3 items passed, 4522 s
  PASS  clocks       21 of 21 items passed, 4523 s
  PASS  sdc          50 of 50 items passed, 4542 s
  PASS  constrained  26 of 26 items passed, 4548 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alewife_lrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project checks
--------------

========================================= ====================== ============
Check                                     Result                 Target
========================================= ====================== ============
scan shift, eight chains across the dies  pass
four-state reset                          pass
rate switch-over, routed netlist          pass
``fclk`` skew, SS (flow extraction)       43.4 ps                80 ps
``fclk`` insertion, SS (flow extraction)  347.5 ps latest        350 ps
write stage from partition registers, SS  -31.7 to -42.7 ps      100 ps
SRAM write clocks from partition regs, SS -61.7 to -70.1 ps      100 ps
SLVT share                                0% of 69,107 cells     28%
flat timing, setup SS                     +20.2 ps
flat timing, hold FF                      +11.3 ps (+4.8 scan)
flat timing, port skew to write stage     82.7 ps                100 ps
flat timing, ``fclk`` insertion           352.3 ps               350 ps
========================================= ====================== ============

Flat timing reads both netlists with sign-off's parasitics of each level
(``make flat-timing``, 2,286 s) and fails on the ``fclk`` insertion alone,
2.3 ps over. The top clock check reads the flow's extraction and passes at
347.5 ps. Leaf buffers of x12f in place of x8 brought the estimate at the
tree from 376.2 to 364.3 ps, but the layouts with them left 11 router
markers (x12f at every leaf, capture pins walled in beside the SRAMs) and
310 (x12f at the ``fclk`` leaves only), so the committed tree keeps x8 leaves
and the miss stays on the open list.
