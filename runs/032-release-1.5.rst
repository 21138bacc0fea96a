Release 1.5
===========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
0d45543, with ``build/`` and HOME empty and ``../shared`` beside it, and took
68 minutes. It synthesized and laid out both levels from the RTL and gave
SIGNOFF PASS at both, each with its ``record`` check against the rows that
record 031 wrote::

  SIGNOFF PASS lrx_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
  SIGNOFF PASS alewife_lrx: 31 passed; not applicable: frozen, antenna, rebuilt

Both final DEFs equal record 031's byte for byte. Of the 31 project check
results, 30 passed. ``make area`` failed on the SRAM channel fill, as in
record 031::

  FAIL: SRAM channel fill % 85.8 over 85

so the target listed that result and the step that holds it, and ended with
status 2::

  make signoff: FAIL, 2 of its items failed or are missing

Flat timing passed in every mode, and the hand-off views were built and their
three checks passed.

CI on commit bde59e3 (``.ci/run`` in a clean clone, empty HOME), which adds
the partition's bench with the binds and the case ``count_read_unheld`` to
``make bench-binds``, passed in 8 minutes 10 seconds.
