Hand-off views
==============

``make views`` writes the views that chip integration receives for both
levels into ``build/views``. Its figures come from the layouts of record 012
(partition) and record 013 (top), read from the build folder of the checkout
that made them (``VIEWS_SOURCE``), on commit e268e74 (the router check on
ebeef29). With two jobs the whole target took 73 s, and a model session used
0.7 GB.

Every view is made from the level's finished database and the files that the
layout flow leaves beside it. The partition's abstract and timing views are
the ones its own flow wrote, which the top's layout and sign-off read. The
top's abstract, its timing models, both levels' netlists with fill and tap
cells and the constraints of every mode are written by layout sessions on
``finish.odb``. Each timing model of the top is written in a session with
one corner's Liberty files loaded, from the mode's handed-off constraints
without their input drivers and without the global derate. The SRAM's derate
for its typical-only view stays in. Each model rests on the partition's view
of the same corner.

Files
-----

================================== ============================================== ============== =================
File                               Content                                        Mode           Corner
================================== ============================================== ============== =================
``lrx_port.gds``                   layout with the kit's cells merged in          all            all
``lrx_port.lef``                   abstract, 43.254 x 125.28 um                   all            all
``lrx_port_slow.lib``              timing model                                   rate_a, rate_b SS, 0.63 V, 100 C
``lrx_port_typical.lib``           timing model                                   rate_a, rate_b TT, 0.70 V, 25 C
``lrx_port_fast.lib``              timing model                                   rate_a, rate_b FF, 0.77 V, 0 C
``lrx_port.v``                     routed netlist without fill and taps           all            all
``lrx_port_physical.v``            routed netlist with fill, taps and supplies    all            all
``lrx_port_slow.spef``             the flow's extraction                          all            SS
``lrx_port_typical.spef``          the same extraction                            all            TT
``lrx_port_fast.spef``             the same extraction                            all            FF
``lrx_port_rate_a.sdc``            the mode's constraints, evaluated              rate_a         all
``lrx_port_rate_b.sdc``            the mode's constraints, evaluated              rate_b         all
``lrx_port_scan_shift.sdc``        the mode's constraints, evaluated              scan_shift     all
``alewife_lrx.gds``                layout with the cells and partitions merged in all            all
``alewife_lrx.lef``                abstract, 398.736 x 191.97 um                  all            all
``alewife_lrx_rate_a_slow.lib``    timing model                                   rate_a         SS, 0.63 V, 100 C
``alewife_lrx_rate_a_typical.lib`` timing model                                   rate_a         TT, 0.70 V, 25 C
``alewife_lrx_rate_a_fast.lib``    timing model                                   rate_a         FF, 0.77 V, 0 C
``alewife_lrx_rate_b_slow.lib``    timing model                                   rate_b         SS, 0.63 V, 100 C
``alewife_lrx_rate_b_typical.lib`` timing model                                   rate_b         TT, 0.70 V, 25 C
``alewife_lrx_rate_b_fast.lib``    timing model                                   rate_b         FF, 0.77 V, 0 C
``alewife_lrx.v``                  routed netlist without fill and taps           all            all
``alewife_lrx_physical.v``         routed netlist with fill, taps and supplies    all            all
``alewife_lrx_slow.spef``          the flow's extraction                          all            SS
``alewife_lrx_typical.spef``       the same extraction                            all            TT
``alewife_lrx_fast.spef``          the same extraction                            all            FF
``alewife_lrx_rate_a.sdc``         the mode's constraints, evaluated              rate_a         all
``alewife_lrx_rate_b.sdc``         the mode's constraints, evaluated              rate_b         all
``alewife_lrx_scan_shift.sdc``     the mode's constraints, evaluated              scan_shift     all
================================== ============================================== ============== =================

The partition's timing views serve both rate modes, because they are written
without the case analysis on the clock mux. The top's constraints then
disable the idle port clock's arcs in each mode. The top has one model for
each rate mode and corner. No model covers ``scan_shift``, which is timed
with the netlists, the parasitics and the ``scan_shift`` constraints.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, the one the flow wrote after routing. The
constraint files are ``constraints/LEVEL.sdc`` read with ``SIGNOFF_MODE`` set
on the routed level and written back, so the port budgets' reference
registers are resolved and the files need nothing from the sign-off
installation. The source files with ``SIGNOFF_MODE`` set give the same
timing (see the checks below).

=========== ============== ============== ============== ============== ==============
Level       South pins     North pins     West pins      East pins      Supply pins
=========== ============== ============== ============== ============== ==============
partition   308 on M5      341 on M5      18 on M4       18 on M4       VDD, VSS on M5
top         2,464 on M5    2,089 on M5    42 on M4       none           VDD, VSS on M7
=========== ============== ============== ============== ============== ==============

Each abstract blocks every layer that its level uses over the whole outline:
M1 to M5 for the partition and M1 to M7 for the top. In the top's layout the
``lrx_port`` cell is placed eight times and the 32 SRAM cells are empty,
because the kit has no layout of ``fakeregfile_128x64``. The GDS is
therefore complete only once the memory's own layout is merged at
integration.

What the models leave out
-------------------------

* ``scan_shift``, as above.
* Path exceptions that end on a pin or pass through one, such as the bound
  on ``scan_out``, so the model can be tighter than the layout.
* The asynchronous inputs (``rst_fab_n``, ``rst_ring_n``, ``rst_port_n``,
  ``phy_rate_b``) and ``scan_in`` appear as setup checks on the clock of the
  register that takes them, without a hold check. Their 900 ps bounds are in
  the handed-off constraints and must be applied at integration.
* The global on-chip-variation derate. Integration derates the model's arcs
  as it does its own cells.
* Input drivers. The tables start from ideal edges and are read at the
  transitions that integration's drivers give.
* Power. The models have no power tables.
* The coupling of two pins of one signal. In partitions 1 to 7,
  ``ring_in_data[0]`` and ``scan_in[2]`` carry one signal and its complement,
  because a partition's chain 2 ends on its ``ring_out_data[0]`` register. The
  model times each pin on its own.

Figures of the models that involve the SRAMs, such as the minimum period on
``fclk``, rest on the memory's typical-only view and are estimates. No port
arc compared below passes through an SRAM.

Checks
------

``make views-check`` runs three checks and writes each verdict into
``build/checks``. It passed in 730 s.

Constraints. Each level is timed in every mode at SS, once with its source
constraints and once with the handed-off file, and the two reports must be
equal. They were equal in all six cases (34 s):

=========== ============= ============== =============
Level       Mode          Setup WNS (ps) Hold WNS (ps)
=========== ============= ============== =============
partition   rate_a        +115.8         +41.3
partition   rate_b        +187.5         +41.3
partition   scan_shift    +797.7         -215.6
top         rate_a        +12.2          +42.9
top         rate_b        +13.3          +42.9
top         scan_shift    +4,498.9       +22.2
=========== ============= ============== =============

The partition's hold figure in ``scan_shift`` is the forwarded clock
``qw_clk`` timed as data. Its constraints put the shift output delay on every
output, ``qw_clk`` included, and a session with that mode alone times the
clock against it::

  qw_clk (output)                       457.59  241.96 -215.63 (VIOLATED)

The flow's final report, which reads all modes in one session, shows
+33.1 ps in that mode, and the partition's sign-off passed. The end is not a
real path, but the handed-off ``lrx_port_scan_shift.sdc`` shows it to anyone
who times the partition alone in shift. Leaving ``qw_clk`` out of the shift
output delays would remove it.

Timing models. The open timer (OpenSTA) reads the kit's Liberty files and
each of the six models into a harness that instantiates ``alewife_lrx`` once.
The same boundary constraints are put on that harness and on the flat
design, which is both levels' handed-off netlists with the handed-off SPEF of
each level (the partition's read into each ``u_portK``): the clocks with
their periods, no uncertainty, the mode's case analysis (in the flat design
the idle side of each clock mux closed, as the partition's constraints do),
the SRAM's derate, 20 ps at every input, 5 fF at every output, and zero
input and output delay on the ``pcs_``, ``nbr_``, ``eg_`` and ``ring_`` ports
against the port's own clock. The slack at each of the 4,540 ports is then
compared, for setup and hold, at SS and FF in both rate modes.

The tolerance is 10 ps either way, 1% of the port clock period. Both sides
share netlists, parasitics, clocks, transitions and loads, so a gap can only
come from the model itself, from interpolation in its tables and from the
partition's timing views standing in for its netlist. A model whose tables
are off by 10% misses by up to 141 ps at these ports, well outside the
bound, and the gaps measured stay under 4 ps. A bound on optimism alone
(model slack above flat slack) would be tighter. The largest optimistic gap
measured is +1.2 ps.

Gap is model slack less flat slack, in ps, ``rate_a``:

===== ========= ===== ========== ========== ============= ========== ========== =============
Group Direction Check SS model   SS flat    SS gap        FF model   FF flat    FF gap
===== ========= ===== ========== ========== ============= ========== ========== =============
pcs   input     setup +1,111.5   +1,113.8   -2.9 to -2.3  +1,078.2   +1,079.8   -2.0 to -1.6
pcs   input     hold  -265.4     -265.1     -0.5 to -0.1  -142.0     -142.0     -0.2 to +0.3
nbr   input     setup +1,141.8   +1,144.2   -2.5 to -2.4  +1,093.3   +1,094.9   -1.7 to -1.6
nbr   input     hold  -247.0     -246.6     -0.5 to -0.3  -135.7     -135.7     -0.1 to +0.0
nbr   output    setup +253.8     +255.2     -2.2 to -0.8  +627.4     +628.3     -1.2 to -0.5
nbr   output    hold  +655.3     +658.5     -3.7 to -1.9  +332.8     +334.2     -1.9 to -1.3
eg    input     setup +871.9     +871.8     -1.7 to +0.1  +926.7     +927.2     -1.0 to +0.1
eg    input     hold  -135.6     -136.9     +0.6 to +1.2  -82.2      -82.5      +0.2 to +0.5
eg    output    setup +377.5     +376.7     +0.7 to +1.2  +644.9     +644.8     +0.0 to +0.5
eg    output    hold  +396.0     +396.0     -0.4 to +0.1  +216.6     +216.5     -0.2 to +0.2
ring  input     setup +9,446.9   +9,446.8   +0.0 to +0.2  +9,772.5   +9,772.5   -0.1 to +0.1
ring  input     hold  -64.2      -64.5      -0.1 to +0.3  -66.6      -66.8      -0.2 to +0.2
ring  output    setup +8,608.1   +8,609.9   -1.9 to -1.3  +9,292.4   +9,293.2   -0.9 to -0.5
ring  output    hold  +1,235.3   +1,237.0   -1.9 to -0.9  +648.8     +649.9     -1.8 to -0.9
===== ========= ===== ========== ========== ============= ========== ========== =============

The slacks are the worst of each group. Input hold slacks are negative
because the ports are timed from the clock's edge at the pin, not from the
mean register arrival that the budgets use. In ``rate_b`` the ``eg_`` and
``ring_`` rows are the same, the ``pcs_`` and ``nbr_`` slacks are 1 ns
larger on setup, and every gap is within 0.1 ps of the ``rate_a`` gap. The
models of the typical corner were read and timed at every port but not
compared. The check took 604 s, most of it in the four flat sessions (259 to
324 s and about 2 GB each). The partition's views in the source folder were
written again by its flow during this work, with the same sizes, and the
top's models made again from them gave the same table.

Abstract. The open router (OpenROAD) reads the kit's LEF, the top's abstract
and its ``rate_a`` model at SS. A harness places the block in a die with a
10.8 um ring of rows around it, puts a buffer beside each of 17 block pins
on the south, north and west edges (the first and last ``pcs_rx_data`` and
``eg_data`` bits, a ``nbr_`` input and output, an ``eg_`` input and output,
clocks on every edge, ring and scan pins), and routes those nets globally and
in detail on M2 to M7. All 4,595 signal pins of the abstract are in the model
and the other way round, both supply pins are there, all 17 nets were routed
and the router left no marker. It took 91 s.

Bad inputs. ``make views-check-case`` (55 s) gives each check a bad view,
and each failed on it. The top's ``rate_a`` constraints with 10 ps of setup
uncertainty on ``fclk`` in place of 30 time differently from the source. The
models with every table scaled by 1.1 are 12 to 141 ps off flat timing in 42
of 56 groups. The other 14 are input checks whose constraints are under 100
ps, where 10% stays inside the tolerance. The abstract with
``ring_in_valid`` moved 20 um into the block stops the global route on
congestion at that pin (``GRT-0116``).

Against sign-off's extraction
-----------------------------

The comparison was also run by hand with the flat design on sign-off's SS
and FF parasitics of both levels (same DEF files, 696 s). The gaps grew to
46 ps at SS and 22 ps at FF at the ``nbr_`` outputs, and to 12 to 26 ps at
SS and 13 ps at FF at the ``ring_`` ports. At the ``pcs_`` and ``eg_`` ports
and the ``nbr_`` inputs they stayed within 9 ps. The worst,
``nbr_credit_slots[140]`` hold at SS, was traced. The partition's output
inverter ``u_port7/_16872_`` drives the pin through 8.2 fF in sign-off's
extraction and 8.3 fF in the flow's, each read with the partition alone.
Sign-off's extractor puts 6.8 fF of it on the partition's port node, where the
flow's puts 0.1 fF. In the flat design the timer sees 2.0 fF at the
inverter with sign-off's extraction and 8.8 fF with the flow's, so about the
port node's capacitance is lost where the two levels' parasitics meet::

  Net net3982 (flow's extraction)     Wire capacitance: 8.43-8.43
  Net net3982 (sign-off's extraction) Wire capacitance: 1.66-1.66

So that gap comes from the flat reference, not from the model. The same
merge is used by flat timing across the hierarchy (record 013), which may
therefore read too little load at partition pins where sign-off's extraction
puts capacitance on the port node.

The ``ring_in_first`` setup gap, 26 ps at SS, is a real difference of the two
extractions. Its path runs 23 stages inside the top, from the pin to the
top's ring node, and every net on it reads about 5% less capacitance in
sign-off's extraction than in the flow's. The data arrive 19.8 ps earlier
(780.0 against 799.8 ps) and the capture clock 5.9 ps later. The models,
made on the flow's extraction, are therefore pessimistic on setup and
optimistic on hold by that much against sign-off's, up to 12 ps on hold at
the ``ring_`` inputs at SS.

Not checked
-----------

* The partition's views are handed off as its flow wrote them and were not
  compared here. The top's layout and sign-off used them.
* Models of the typical corner were only read and timed. The check reads the
  models at one input transition (20 ps) and one load (5 fF). A run by hand
  of ``rate_a`` at 60 ps on every input gave gaps within 3.4 ps at SS and FF
  (241 s). Other loads were not tried.
* The router harness reaches 17 of 4,595 pins and has no supply grid. A route
  is counted when the net has wires and the router reports no marker, and
  opens are not searched for. No chip-level route above M7 was tried.
* The GDS was not compared with the abstract beyond its outline, and no DRC
  or LVS was run on the views.
* The SPEF files and the models carry the flow's extraction, and sign-off's
  differs from it (above).
