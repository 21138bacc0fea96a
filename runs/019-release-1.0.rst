Release 1.0
===========

Release 1.0 is commit c949857. ``make signoff
SIGNOFF_FLAGS=--release`` was run in a fresh clone of that commit, with
``build/`` empty and an empty HOME, on a newly installed machine of the same
kind. It built both levels from RTL to GDS, ran the sign-off command with
``--release`` on each, every project check, flat timing and the hand-off
views with their checks. Both levels gave SIGNOFF PASS with ``--release``,
which allows nothing open, and ``signoff/pending`` is empty. The run took 1 hour
34 minutes: the partition's flow 2 minutes, its sign-off 934 s while the top
was laid out (7 minutes), the top's sign-off 3,177 s, then flat timing (1,355 s)
and the views.

Every figure compared with ``runs/signoff.csv`` equals record 018's (the
record check, 19 of 19 items at each level), and the worst paths are the same
paths. The figures of the project's own checks are equal too, except flat
timing, which now joins both levels' parasitics at the partition pins
(record 017).

Partition
---------

::

  PASS  mutants      2 of 2 items passed, 934 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

::

  PASS  drc          3 of 3 items passed, 1392 s
  PASS  mutants      2 of 2 items passed, 1501 s
  PASS  exceptions   3 of 3 items passed, 3144 s
  PASS  clocks       21 of 21 items passed, 3145 s
  PASS  sdc          50 of 50 items passed, 3172 s
  PASS  constrained  26 of 26 items passed, 3177 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS alewife_lrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing
-----------

Both netlists with the sign-off parasitics of both levels, joined at all 5,480
partition pins (``make flat-timing``)::

  mode        corner check   WNS (ps)    TNS (ps)   ends  port skew   fclk sk/ins
  rate_a      slow  setup       26.5         0.0      0       82.6    48.6/314.5
  rate_b      slow  setup       26.5         0.0      0       82.6    48.6/314.5
  scan_shift  slow  setup     4511.3         0.0      0          -           -/-
  rate_a      fast  hold        11.3         0.0      0       46.8    30.5/186.3
  rate_b      fast  hold        11.3         0.0      0       46.8    30.5/186.3
  scan_shift  fast  hold         5.1         0.0      0          -           -/-

============================ ======================== ======================
Figure                       Record 018 (split SPEF)  Release 1.0 (joined)
============================ ======================== ======================
setup, SS, rate modes        +26.5 ps                 +26.5 ps
hold, FF, rate modes         +11.3 ps                 +11.3 ps
hold, FF, ``scan_shift``     +4.4 ps                  +5.1 ps
port clock skew, SS          82.7 ps                  82.6 ps
``fclk`` skew / insertion    48.6 / 314.5 ps          48.6 / 314.5 ps
============================ ======================== ======================

Project checks
--------------

Every check passed: scan shift through all eight chains at both levels, the
four-state reset check at both levels and on the top's RTL, the switch-over
with functional models and with SS and FF delays at both levels, the clock
checks (``fclk`` 43.3 ps skew, 310.8 ps latest register, 259.9 ps latest SRAM
read clock), the SLVT share (0% at both levels), the cell count by class
(21,919 and 69,107 placed cells), the floorplan and chain checks, and the
views checks (the top's Liberty within 3.8 ps of flat timing at every port
group, tolerance 10 ps, read by the timer and the router).

Not part of this run
--------------------

CI (``.ci/run``) passed on the same commit on the same machine with an empty
HOME in 591 s. The protocol models (``make model``) are outside ``make
signoff`` and were not rerun.
