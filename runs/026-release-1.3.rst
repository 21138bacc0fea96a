Release 1.3
===========

Release 1.3 is commit d04e4fe: release 1.2 with the top's own layout built
again as record 025 describes, and the sign-off record of the ECO top renewed
for it. ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of that
commit with ``build/`` and HOME empty. It rebuilt both levels from RTL to GDS,
applied the tag drop ECO to the routed partition, finished the new top again
with the ECO partition's views, ran the sign-off command with ``--release`` on
all four configurations, then every project check on both the release's and
the ECO's layouts, and built and checked the hand-off views of both.

It took 1 hour 47 minutes. Of the 63 project check results, 61 passed and
the two ``make area`` results failed, in the release's build and the ECO's,
on the two missed targets below. The sign-off lines::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS alewife_lrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  frozen       6 of 6 items passed, 75 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS lrx_port_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
  PASS  frozen       23 of 23 items passed, 236 s
  SIGNOFF PASS alewife_lrx_eco: 32 passed; not applicable: antenna, rebuilt

The release's routed top DEF, the ECO top's DEF and the partition's routed
DEF equal those of the working build's ``--record`` run below byte for byte.

The first run
-------------

The same command in a fresh clone of commit e23a0ec, the commit before, gave
SIGNOFF PASS for ``lrx_port``, ``alewife_lrx`` and ``lrx_port_eco``, and
SIGNOFF FAIL for ``alewife_lrx_eco`` on ``record`` alone: the summary line
read during the run gave 16 of 19 items passed, every other check of the ECO
top passed. ``runs/signoff.csv`` still held release 1.2's rows for the ECO
top, because the ECO top's ``--record`` run on the new top had not finished
when the machine stopped (record 025). The machine was replaced before that
run's reports were read in full, so its item list, its project check results
and its figures are lost and are not quoted here.

``make signoff`` with ``--record`` in the working build on commit e23a0ec
then made all four configurations again and gave SIGNOFF PASS for each, and
every project check passed on the release's and the ECO's layouts except
``make area`` (the two missed targets below). It took 1 hour 44 minutes. The
rows that it changed, all of the ECO top (release 1.2's row, then the new
one)::

  cell_area_um2         10135.5    8995.71
  excepted_endpoints       4894       4644
  hold_slack_ns        0.004935   0.012368
  power_mw              325.795    322.869
  setup_slack_ns       0.031369   0.015872
  timed_endpoints        110326     110320
  wire_length_um         432979     412556

The rows of the other three configurations came out equal to those already
committed. Commit d04e4fe carries the renewed rows and nothing else.

The figures
-----------

From the ``--record`` run on commit e23a0ec, whose layouts the release run
makes again (sign-off report of each configuration, slack in ps):

========================== =========== =============== =================== ==============
Figure                     Release 1.2 ``alewife_lrx`` ``alewife_lrx_eco`` Target
========================== =========== =============== =================== ==============
setup, SS, ``rate_a``      +31.4       +15.9           +15.9               no negative
setup, SS, ``rate_b``      +31.4       +15.9           +15.9               no negative
hold, FF, ``rate_a``       +11.9       +14.0           +14.0               no negative
hold, FF, ``rate_b``       +11.9       +14.0           +14.0               no negative
hold, FF, ``scan_shift``   +11.4       +12.4           +12.4               no negative
hold, SS, ``rate_a``       +42.1       +44.9           +44.9               no negative
hold, SS, ``rate_b``       +42.1       +43.8           +43.8               no negative
hold, SS, ``scan_shift``   +4.9        +21.0           +21.0               no negative
power, ``rate_a``, TT (mW) 347.2       343.0           322.9               no higher
placed cells               69,356      55,847          55,847              at most 57,000
========================== =========== =============== =================== ==============

The two top power figures differ because each counts the partitions at the
power of its own partition run (9.8 mW for the release partition, 8.2 mW for
the ECO partition) and each runs its own configuration's bench; the
difference was not broken down further. The top's own cells took 33.9 mW
(record 025). Power rests
on the SRAM's typical-only view and is an estimate.

The partition's figures are release 1.2's: setup +121.8 ps (+121.7 ps in
the ECO), hold +13.0 ps, 21,870 placed cells (21,871 in the ECO).

Flat timing across both levels, with ``scripts/flat_spef.py`` as corrected in
record 025, passed in all six mode and corner pairs of both the release and
the ECO: setup +15.9 ps in both rates, hold +7.5 ps in every mode, the port
clock 91.5 ps from the partition's registers to the write stage at SS,
``fclk`` skew and insertion 52.3 and 317.2 ps at SS. The boundary comparison
joined 5,480 partition pins to 5,410 top nets with none left unjoined. The
top clock check reported no figure beyond its target: the SRAM write clocks
74.8 to 76.9 ps ahead of the partition's registers at SS, 37.3 to 38.9 ps
at TT and 15.9 to 17.5 ps at FF, in both rates.

The ECO's changed paths (``make eco-paths``, worst over the eight ports at
the top, release 1.3's top against its ECO): ``nbr_credit_restart`` setup at
SS 3.9 ps lower and hold at FF 1.1 ps higher, as in release 1.2; the ECO top's
DEF equals the release top's.

Missed targets
--------------

``make area`` fails, as it must above the bar, on 9,061 hold and delay cells
(target 8,000) and 91.8% SRAM logic channel row fill (target 85%). Both
stand in ``signoff/pending`` under ``top_hold_cells`` and
``top_channel_fill`` with their best figures and causes, after the three
attempts of record 025. Every other target of the job is met.

Continuous integration
----------------------

``.ci/run`` in a clean clone of e23a0ec, with HOME empty, passed in 446 s
while the first release run was loading the machine. The commits after it
change ``runs/`` and the docs alone.

Not checked
-----------

Power and IR drop at the top rest on the SRAM's typical-only view, as do
hold at the SRAM pins at FF. The layout picture was drawn again with
``make picture`` from the working build's routed top of the ``--record``
run, whose DEF equals the release run's (see above).
