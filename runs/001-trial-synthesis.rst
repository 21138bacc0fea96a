Trial synthesis and the matcher size
====================================

The first synthesis of the complete partition at the slow corner, with
registers kept and RVT and LVT cells allowed, was run at both ends of the
matcher's allowed range to set ``MATCH_ENTRIES``. Both runs use the RTL of
commit 46ce0f8 and ``make synth-port`` with ``MATCH_ENTRIES`` set on the
command line.

============== ========= ============ =========== ===========================
MATCH_ENTRIES  Cells     Flip-flops   Clock gates Latest path (estimate)
============== ========= ============ =========== ===========================
32             16,534    4,346        46          met, 1 ps to spare
64             16,986    4,667        78          met, 4 ps to spare
============== ========= ============ =========== ===========================

From the synthesis log of the 64-entry run::

  Note: [FLOW-040] 16986 cells, 4667 of them registers, area 2753.7; the
  clock of 1000 ps is met with 4 ps to spare, by an estimate of the layout

The planned 26,000 cells per partition is not reached at either size, and 64
entries comes nearest, so ``MATCH_ENTRIES`` is 64 from commit ca6e606 on. The
latest path in both runs is the saturating Gray counter of tag mismatches, not
the matcher's loop. No function was added to approach the planned count.
