Hold cells and area at the top
==============================

Release 1.2's top placed 69,356 cells, 20,513 of them hold and delay cells,
2,072 tie cells, and filled the SRAM logic channels to 99.1% of their rows.
This record finds the causes of the hold cells, class by class, and follows the
runs of the top that removed them. The partition and its ECO are release 1.2's
throughout. Every run here is the top's flow in the working build folder.

Causes
------

``make hold-causes-top`` lists the ends below the repair margin on the
database that hold repair starts from, with the worst and the median path of
each class. On release 1.2 (its tree stage, margin 15 ps):

=========================== ============= ========== ================= =====================
Class                       Scene         Ends       Need, mean (ps)   Need, worst (ps)
=========================== ============= ========== ================= =====================
SRAM ``wdata_in``           FF, rate A    2,048      47.1              73.5
SRAM address and enable     FF, rate A    320        23.6              46.0
flip-flop data inputs       FF, rate A    1,128      16.5              63.5
flip-flop data inputs       SS, shift     366        52.3              123.0
flip-flop scan inputs       FF, rate A    2,840      7.8               45.5
flip-flop scan inputs       SS, shift     198        22.8              135.7
output ports                FF, shift     299        21.2              38.0
=========================== ============= ========== ================= =====================

The worst write-data path at FF, port 7::

  125.1  127.9 ^ u_port7/qw_clk (lrx_port)
   28.8  156.6 ^ write_clock7_west11893/Y (BUFx12f_ASAP7_75t_R)
   41.7  198.3 ^ u_queue7.u_write_stage.u_data_gate.u_cell_5/GCLK (ICGx8DC_ASAP7_75t_R)
   41.4  239.9 ^ u_queue7.u_write_stage.wdata[155]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
   32.3  186.7 ^ sram_wclk7_212094/Y (BUFx12f_ASAP7_75t_R)
   95.8  282.6 ^ u_queue7.u_ram.u_sram2/wclk (fakeregfile_128x64)
   50.0  314.0   library hold time
        -58.5   slack (VIOLATED)

The same net took 48.7 ps in the routed top. It is a signal net when the tree
stage makes it, and the estimate priced it on the signal layers; by the time
of the route it was a clock net, priced on the clock layers. The same held for
the write stage's own nets (the leaf buffer of ``write_clock1_east`` took
104.9 ps), so the repair saw the write stage late against the partition's data
as well. The other classes:

* Scan inputs needing a few ps each: neighbors in a chain sat on different
  clock gates or branches (the median end, 36 ps of skew between
  ``u_capture_gate`` and ``u_entry_gate`` leaves).
* Data inputs in shift: in test mode the write stage runs on ``qw_clk`` about
  200 ps ahead of the fabric's flip-flops at SS, so the write pointers and
  levels that cross to ``fclk`` in the rate modes are same-clock paths with
  that skew at the synchronizers' first stages.
* Output ports: in shift every output is held against the mean ``scan_clk``
  arrival at the top's registers, 45 ps behind the partitions' mean, where PCS
  inputs and neighbor outputs miss hold about equally.
* Tie cells: synthesis leaves one of each kind, and placement's repair gave
  each of the 2,072 tied pins its own.

Repair margin
-------------

``make hold-gap-top`` compared the placement estimate with sign-off's
extraction at every end of release 1.2's routed top whose estimated hold slack
was under 40 ps (gap = estimated less extracted slack, positive where the
estimate is optimistic):

=============== ======= ========= ========= ========= =========
Scene (FF)      Ends    Mean      Median    99%       Worst
=============== ======= ========= ========= ========= =========
``rate_a``      22,367  -0.5 ps   +0.2 ps   +3.3 ps   +10.8 ps
``scan_shift``  22,618  -0.4 ps   +0.3 ps   +5.1 ps   +15.5 ps
=============== ======= ========= ========= ========= =========

The flow's own extraction gave the same to about 1 ps (worst +9.8 ps in
``rate_a``), so it stands in for sign-off's on a new layout. The margin
became 16 ps, above the worst error (review row H3). On release 1.3's top,
against its own sign-off extraction, both of the flow's estimates stayed
within the margin:

=============== ==================== ======= ========= ========= =========
Scene (FF)      Estimate             Ends    Median    99%       Worst
=============== ==================== ======= ========= ========= =========
``rate_a``      placement            23,742  +0.3 ps   +3.1 ps   +6.1 ps
``rate_a``      global routes        23,579  +0.4 ps   +4.1 ps   +8.6 ps
``scan_shift``  placement            23,889  +0.3 ps   +4.7 ps   +11.2 ps
``scan_shift``  global routes        23,653  +0.4 ps   +4.1 ps   +11.7 ps
=============== ==================== ======= ========= ========= =========

At the SRAM pins the placement estimate is now 2.6 ps pessimistic on
average, where it was 50 to 85 ps pessimistic before the clock nets were
typed.

Runs
----

Each run put every fix that the paths justified so far into the top's flow,
and was judged at the hold repair and at the route.

=== ================================================ ========== ========== ========= =================
Run Change                                           Hold cells Placed     Markers   Kept
=== ================================================ ========== ========== ========= =================
a   clock nets typed as clocks, HB1xp67 to HB4xp67   9,601      57,036     29        yes
    allowed, 142 shared tie cells, chains ordered
    by clock leaf
b   write roots in the middle of each channel        \-         \-         \-        no: SRAM ends
                                                                                     need 27.7 ps, not
                                                                                     23.1
c   hold dropped on synchronizer first stages' D     8,643      56,126     4, 1 DRC  no: review row H1
    in shift
d   marked nets routed anew, cells given room        \-         \-         394       no
e   margin 16 ps, a buffer stage in each channel     10,067     57,068     18        no: D pins and
                                                                                     outputs +1,400
f   HB4xp67 barred, no channel stage                 9,888      56,744     1         no: shift hold
                                                                                     -3.6 ps at FF
g   as f, hold repaired on global routes only        9,645      56,511     3         no: setup -4.6 ps
h   as f, trunk swapped to low Vt before repair      9,377      56,486     0         no: slew at
                                                                                     scan enables
i   as h, hold cells for hold repair alone           9,061      55,847     0 (dead   no: DRC
                                                                           ends)     V0.M1.AUX.3
j   as i, signal wires from M2                       9,061      55,847     0         yes
=== ================================================ ========== ========== ========= =================

Run e moved the write stage 17 ps later at SS and cut its spread from 39.7 to
31.0 ps, and the SRAM write pins needed 17.8 ps instead of 24.0 on average.
The write stage's data inputs from the partition and the neighbor outputs,
which count from the write stage's mean arrival, took more than that back.
In run e all 18 markers were M1 corner-spacing markers at the same offset in
18 copies of HB4xp67 and in no other cell, so HB4xp67 is barred. Run f's
route-stage repair met hold on global routes, but the ``fclk`` trunk's swap to
the low threshold voltage after the route moved every ``fclk`` register 37 ps
earlier at FF, and two scan inputs behind fabric flip-flops missed hold by up
to 3.6 ps in the flow's extraction::

  29.2  319.3 ^ fclk_tap0/Y (BUFx24_ASAP7_75t_L)
   0.3  362.8 ^ u_queue0.u_read.g_entry[1].data[126]$_DFF_P_/CLK
  ...
  67.7  433.6 ^ write_clock0_leaf310320/Y (BUFx8_ASAP7_75t_R)
         -3.6   slack (VIOLATED)

The swap now comes at the start of the repair stage, after the scan clock's
balance, and the route stage only checks it (run h). Run g repaired hold once,
on global routes, and placed 243 fewer hold cells, but left a setup miss and
router faults.

Run h routed without a marker, but its sign-off run failed ``electrical`` on
16 scan-enable pins of port 5's write-stage clock gates (465 ps of slew against
320 ps at SS). The scan stitch's slew repair, which buffers the scan-enable
tree with its case analysis lifted, had taken HB1xp67 as a buffer there. The
hold cells are now barred from every step but hold repair, which lifts them
(run i). The scan-enable trees went back to 1,600 buffers from 1,928.

Run i's router left no marker that a rule check counts (``check_drc``: 0),
but five dead ends of wire on one net, the SRAM write pin ``wdata_in[24]`` of
port 0's fourth SRAM, where a via stack from M4 to M6 ends unconnected beside
the pin. Three ways of routing that net again in the route stage were tried
and dropped: taking out its wire alone left it open at its driver; giving the
cells within a micron of the marker, or of the net's cells, two sites of room
moved 40 and 7 cells, routed 993 and 239 nets anew and left 1,361 and 563
markers. The stub did not open the net, and the sign-off command's routing
check passed it, but its rule deck failed one via::

  fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
  the direction perpendicular to the M1 length' at (253.23, 179.69)

The router had put a 36 nm jog on M1 (net ``net9503``) inside the pin of the
buffer ``rebuffer8515``, which is how an M1 route broke the same rule in the
partition (record 011). The top's signal wires now start on M2 as the
partition's do (run j). Placement and repair are run i's, so the cell counts
are equal. The router left no marker and the rule check none. Two loops of
wire on M1 remain on ``fclk`` branch nets inside their cells' pins
(``check_wiring``), which open no net.

Result
------

Run j is release 1.3's layout. Flow figures of its finished top
(``build/alewife_lrx/reports/final_timing.txt``, flow extraction), beside
release 1.2's from its release run:

=============================== ============= ============
Figure                          Release 1.2   Run j
=============================== ============= ============
setup, SS (rate A, rate B)      +20.6, +28.1  +10.6, +10.6
hold, FF (rate A)               +12.4         +14.4
hold, ``scan_shift`` (FF, SS)   +10.2, +9.7   +10.3, +24.3
hold and delay cells            20,513        9,061
placed cells                    69,356        55,847
tie cells                       2,072         142
SRAM channel rows filled        99.1%         91.8%
router markers (rule check)     0             0
=============================== ============= ============

Hold cells by the ends that they delay (``make area``): 3,748 on flip-flop
data inputs (2,076 on the write stage's data from the partitions, 687 on its
early copy of the write pointers, 487 on the write pointers' synchronizers in
shift), 3,288 on SRAM ``wdata_in``, 900 on output ports, 644 on scan inputs,
215 on other SRAM pins and 266 on several kinds, a clock gate or a partition
pin. Before repair the fast corner had 2,044 SRAM write-data pins needing
24.0 ps on average, 541 scan inputs and 344 data inputs in rate A (run h).

Sign-off
--------

``signoff run signoff/alewife_lrx.toml --record`` on run j's layout gave
SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, faults and
record not applicable). Its worst slacks, in ps, beside release 1.2's:

============== ================ ================ ================
Check          ``rate_a``       ``rate_b``       ``scan_shift``
============== ================ ================ ================
setup, SS      +15.9 (+31.4)    +15.9 (+31.4)    +4,662.6
hold, SS       +44.9 (+42.1)    +43.8 (+42.1)    +21.0 (+4.9)
hold, FF       +14.0 (+11.9)    +14.0 (+11.9)    +12.4 (+11.4)
============== ================ ================ ================

The worst setup path is ``eg_ready[7]`` to ``u_queue7.u_read.filled[1]`` at
SS, an egress input with 470 ps outside, and the worst hold in
``scan_shift`` at FF is a scan input of the write stage behind a read-side
flip-flop. Power in ``rate_a`` at TT is 343.0 mW against 347.2 mW, of which
the top's own cells take 33.9 mW against 38.1 mW; the SRAM and partition
figures are unchanged. The static IR drop is 1.37% as before.

The ECO top, finished again on the new top with the ECO partition
(``make eco-top``: its DEF equals the release's), was being signed off in the
working build when the machine stopped; that run gave no verdict. Flat timing
on run j's layout measured +15.9 ps of setup, +7.5 ps of hold, 91.5 ps of
port clock skew to the write stage and 52.3 / 317.2 ps of ``fclk`` skew and
insertion, but failed its boundary comparison on eight tie nets that the top
now shares between ``port_id`` pins: the flat parasitics counted the
coupling between two partition nets joined onto one top net on both sides.
``scripts/flat_spef.py`` now leaves such couplings out; its re-run was also
cut off by the stop. Both are made in the release run (record 026).

The hold cells (9,061 against 8,000) and the channel rows (91.8% against 85%)
miss their targets after the runs above. The write stage's clock must come
after the SRAM write clocks at FF and before the partition's data, and its
spread at FF (about 70 ps from the earliest early arrival to the latest late
one) is wider than the window that the 100 ps skew target of the SRAM write
pins leaves (``doc/plan.rst``). Both stand in ``signoff/pending``.

Not checked here: the route stage's global-route slacks against extraction at
``fclk`` ends (see above), and the effect of barred HB4xp67 on the partition,
whose layout is release 1.1's.
