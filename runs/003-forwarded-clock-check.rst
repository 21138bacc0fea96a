Forwarded clock in the CI checks
================================

The CI path's check of unconstrained endpoints failed on the partition's
``qw_clk`` output in both rate modes::

  mode rate_a: unconstrained endpoint qw_clk
  mode rate_b: unconstrained endpoint qw_clk

``qw_clk`` carries the muxed port clock to the top and has a generated clock
defined on it. A clock-as-data output delay on it (the period less the 595 ps
insertion target) cleared the check but timed the falling edge as well, which
failed rate B by 465 ps at placement and by 307 ps in rate A after routing,
so it was removed. Sign-off's own constrained check passed on the same placed
layout without it (``signoff run --early`` on the placed DEF, SIGNOFF
PARTIAL with ``constrained`` 26 of 26). The project's check now treats a port
that a generated clock is defined on as a clock source, not a data endpoint,
and the CI path passes.

======================= ============================== ==========
Check                   Before                         After
======================= ============================== ==========
unconstrained, rate_a   1 (qw_clk)                     0
unconstrained, rate_b   1 (qw_clk)                     0
``ci-port``             failed                         passed
======================= ============================== ==========
