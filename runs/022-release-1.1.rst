Release 1.1
===========

Release 1.1 is commit 6cf6067, the layouts of record 021 with their
documents. ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of
that commit with ``build/`` and HOME empty and took 1 hour 26 minutes. Both
levels gave SIGNOFF PASS under ``--release``, which allows nothing open, and
``record`` found every figure equal to the rows that record 021 wrote into
``runs/signoff.csv``::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS alewife_lrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed: scan shift, four-state reset, the switch-over
and clock mux checks, both clock checks, SLVT, the top's floorplan and
chains, cell classes, flat timing and the hand-off views with their three
checks. The top's routed DEF equals record 021's byte for byte, so every
figure of record 021 holds for this release. Flat timing::

  mode        corner check   WNS (ps)    TNS (ps)   ends  port skew   fclk sk/ins   time
  rate_a      slow  setup       32.4         0.0      0       90.4    53.0/317.1    ...  PASS
  rate_a      fast  hold        11.3         0.0      0       31.1    33.2/188.4    ...  PASS
  scan_shift  fast  hold         6.6         0.0      0          -           -/-    ...  PASS

Release 1.0 is commit c949857 (record 019). It differs in the
partition's ``scan_shift`` constraints at ``qw_clk`` and in the top's
floorplan and west pins (record 021), not in the RTL.
