Tag drop ECO
============

Release 1.1 keeps a tag that reaches ``nbr_tag`` after its port reset has
ended, so it holds only for a link round trip of less than 14 ns in rate A
and 12 ns in rate B (review rows B3 and E6). The chip's longest link has a
round trip of 64 ns. The ECO drops every tag that arrives while the port
drives ``nbr_credit_restart`` high (``doc/eco.rst``). This record is the
first build of the ECO on the release's databases, in the working build
folder, with both ECO configurations signed off by group with ``--record``
(layout, timing, logic and decks in one run, function, project, ``frozen`` and
power in another). Every check passed in one of them, but ``goals`` and
``levels``: each group run lacked a figure of the other (the die area) or
found the partition's other group run, which had the failed ``frozen`` below,
so they were left to the release run.

The change on the routed partition
----------------------------------

``flow/eco/lrx_port.tcl`` found the objects by query and changed one input of
the tag register's gate::

  tag register u_response_matcher.tag_valid$_DFF_P_, gate _28923_ input A
  reset net net1745, restart register u_credit.waiting$_DFFE_PP_ QN net _04639_
  fill taken out: 3 cells at (35.262, 17.01) um, 0.54 um from _28923_
  rerouted: net1745
  rerouted: _04639_
  rerouted: eco_tag_keep
  router violations: 0
  wiring faults: 0

The new gate ``eco_tag_drop`` (``AND2x2_ASAP7_75t_R``) took the place of three
fill cells beside the old gate. The router routed only the three nets whose
wires were removed, in under a second, and the session took about a minute.
The partition's own ``finish.tcl`` then filled, extracted and wrote it. The
LEF written from it equals the release's. The top, finished again with the
new views, wrote a DEF equal to the release's byte for byte.

=========================== =============== ================ ==============
``[frozen]`` figure         Target          Partition        Top
=========================== =============== ================ ==============
cells added                 at most 2 / 0   1                0
cells removed               0               0                0
cells moved                 0               0                0
cells resized               0               0                0
nets rerouted               at most 12 / 0  3                0
=========================== =============== ================ ==============

Two first tries of the configurations failed before these figures. The
partition's ``frozen.except`` named fill cells, which the check does not
count, and it fails an exception that matches nothing. The top's start was
first its final DEF, which the check refuses as the final layout itself,
then its ``finish.odb``, which the open reader cannot load (schema 0.139 of
the layout tool against 0.129). The top's start is now the release's routed
database before its finishing stage (``eco.def``), with fill cells excepted
because that stage places them.

Timing
------

Sign-off slack before (release 1.1, the same layouts as record 021) and after
the ECO, worst over the endpoints named (``make eco-paths``)::

  mode    corner check endpoint                                before   after  change
  rate_a  SS     setup u_response_matcher.tag_valid$_DFF_P_/D   177.3   178.1   +0.8
  rate_a  FF     hold  u_response_matcher.tag_valid$_DFF_P_/D    23.2    23.2   +0.0
  rate_a  SS     setup nbr_credit_restart                       229.3   225.3   -4.0
  rate_a  FF     hold  nbr_credit_restart                        82.4    83.5   +1.1
  rate_a  SS     setup nbr_credit_restart[4] (top)              108.8   104.8   -3.9

The tag register's worst path still starts at ``nbr_tag_valid``, whose cells
are unchanged. ``nbr_credit_restart`` drives one more gate input from the
``waiting`` register and is up to 4.0 ps slower at SS. In the timing views
its clock-to-output arcs grew by 4.3 ps at SS and 1.9 ps at FF, and no other
arc moved by more than 0.8 ps (``make eco-arcs``). In ``scan_shift`` the tag
register's setup now ends on the new path from the port reset, at 5,025 ps.

=========================== ================ ================
Sign-off figure             Release 1.1      ECO
=========================== ================ ================
partition setup, SS         +121.8 / +170.3  +121.7 / +170.3
partition hold, FF          +13.0            +13.0
top setup, SS               +31.4 / +31.4    +31.4 / +31.4
top hold, FF / scan SS      +11.9 / +4.9     +11.9 / +4.9
partition power, ``rate_a`` 9.77 mW          8.23 mW
top power, ``rate_a``       347.2 mW         325.8 mW
=========================== ================ ================

The power figures fall because the sign-off activity run simulates the first
2 us of the workload, and behind the 64 ns link more of that window is spent
before the ports run at full rate. A first version of the ECO bench, which
started its short port resets later, gave 9.77 mW and 269.0 mW, so the
figures follow the stimulus, not the gate. The top's figure counts each
partition at the power of the partition's own sign-off run. The top's group
run here read the partition's first group run, made with the first bench, and
recorded 338.1 mW, which the release run then missed by more than 2%
(record 024). The top's figure is an estimate on the SRAM's typical-only
view.

Function
--------

The ECO bench (``eco/bench.patch``) runs ``workload``, ``rate_b`` and
``port_reset`` behind a 64 ns link. All twelve runs pass on the ECO's
sources, and the workload measures 256.0 Gb/s in rate A and 128.0 Gb/s in
rate B. Release 1.1's matcher fails it (``eco_tag_drop_removed``)::

  BENCH FAIL: 2324.228 ns: port 6: nbr_match_tag[0] is 12, expected 6b

The faults of each ECO configuration failed the bench: the drop removed,
inverted and stuck, and a port reset released 14 ns after a fall that
followed its assertion, which the bench's spacing check now judges at the
release::

  BENCH FAIL: 470.063 ns: rst_port_n[0] released 14.013 ns after nbr_credit_restart[0] fell, within one link round trip of 64.000 ns

Mutants caught: partition 27 of 30 and 20 of 20 in control logic, top 29 of
30 and 19 of 20, with the same survivors as the release (README). Coverage
was 100% of lines and branches. ``equiv`` proved the routed netlist equal to the patched RTL
synthesized again, and ``rtl`` compared it with the patched RTL. The message
model with an unbounded link passes with the ECO rule (4,747,018 states) and
fails with release 1.1's rule on ``tag table follows the neighbor``.

The project's checks on the ECO layouts passed: scan shift, four-state reset,
switch-over with functional models and with delays at SS and FF, clock mux
after shift, both clock checks, SLVT, the top's chains and floorplan, the
cell classes, and flat timing across both levels with sign-off's parasitics,
which gave the release's figures (setup +32.4 ps, hold +11.3 ps and +6.6 ps
in ``scan_shift``, port clock to write stage 90.4 ps). The cell class check first failed on the new gate, which no
class named, and now counts cells named ``eco_*`` as logic.

What went wrong
---------------

A hand-typed ``make BUILD=build/eco`` without the ECO's own variables rebuilt
the release's partition over the ECO's in ``build/eco/lrx_port``. ``make
eco-port`` restored it, and its DEF equals the one that was signed off. The
ECO's rules now keep every database that they take from the release from
being made again.
