Release 1.2
===========

Release 1.2 is commit 50df3c3, release 1.1 with the tag drop ECO of record
023. ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of that
commit with ``build/`` and HOME empty. It rebuilt release 1.1 from RTL to GDS,
applied the ECO to the routed partition, finished the routed top again with
the ECO partition's views, and ran the sign-off command with ``--release`` on
all four configurations, then every project check on both the release's and
the ECO's layouts, and the hand-off views of both. It took 2 hours 10
minutes, and all 62 project check results passed. The sign-off lines::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS alewife_lrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  frozen       6 of 6 items passed, 96 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lrx_port_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
  PASS  frozen       23 of 23 items passed, 289 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS alewife_lrx_eco: 32 passed; not applicable: antenna, rebuilt

The release's routed partition and top DEFs, the partition's netlist and the
top's routed DEF before fill equal those of record 022 byte for byte, so
``make signoff`` still rebuilds release 1.1 unchanged. The ECO partition's
DEF equals record 023's, and the ECO top's DEF equals the release's.

The first run
-------------

The same command on commit 1e3833f, the run before, gave SIGNOFF PASS for
``lrx_port``, ``alewife_lrx`` and ``lrx_port_eco``, and SIGNOFF FAIL for
``alewife_lrx_eco`` on one item of ``record``::

  FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 325.8, recorded as 338.09 (within 6.76)
  SIGNOFF FAIL alewife_lrx_eco (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

The top's power counts each partition at the power of the partition's own
sign-off run. The recorded figure came from the top's group run in record
023, which read a partition run made with the first ECO bench (9.77 mW for
the partition, against 8.23 mW with the final bench), 8 x 1.54 mW = 12.3 mW
too much. Every other check of all four configurations and every project
check passed in that run. ``signoff run signoff/alewife_lrx_eco.toml --only
power --record`` in that run's clone wrote 325.795 mW, which commit 50df3c3
carries.

The ECO's figures
-----------------

=========================== ================ ================ ================
Figure                      Target           ``lrx_port_eco`` ``alewife_lrx_eco``
=========================== ================ ================ ================
cells added                 at most 2 / 0    1                0
cells removed               0                0                0
cells moved                 0                0                0
cells resized               0                0                0
nets rerouted               at most 12 / 0   3                0
setup, SS                   no negative      +121.7 ps        +31.4 ps
hold                        no negative      +13.0 ps         +4.9 ps (scan, SS)
mutants (all, control)      26 of 30, 14/20  27 of 30, 20/20  29 of 30, 19/20
power, ``rate_a``           none             8.23 mW          325.8 mW (est.)
=========================== ================ ================ ================

The changed paths, from ``make eco-paths`` (sign-off slack, worst over the
eight ports at the top)::

  mode    corner check endpoint                                 1.1    1.2  change
  rate_a  SS     setup u_response_matcher.tag_valid$_DFF_P_/D   177.3  178.1   +0.8
  rate_a  FF     hold  u_response_matcher.tag_valid$_DFF_P_/D    23.2   23.2   +0.0
  rate_a  SS     setup nbr_credit_restart (partition)           229.3  225.3   -4.0
  rate_a  FF     hold  nbr_credit_restart (partition)            82.4   83.5   +1.1
  rate_a  SS     setup nbr_credit_restart[4] (top)              108.8  104.8   -3.9
  rate_a  FF     hold  nbr_credit_restart[2] (top)              118.2  119.3   +1.1

Flat timing across both levels of the ECO gave the release's figures: setup
+32.4 ps, hold +11.3 ps and +6.6 ps in ``scan_shift``, the port clock 90.4 ps
from the partition's registers to the write stage, ``fclk`` skew and
insertion 53.0 and 317.1 ps.

Not checked
-----------

Power and IR drop at the top rest on the SRAM's typical-only view. The ECO
bench checks the reset spacing at every release but the power-up one. The
message model leaves out time (README, Weaknesses).
