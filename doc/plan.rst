ALEWIFE-LRX design plan
=======================

ALEWIFE-LRX is the eight-port receive demultiplexer of a GPU-to-GPU coherent
link. It takes one 256-bit word per port clock from each of eight PCS
instances, splits the packets into three virtual channels, queues them in
two-clock SRAMs and presents them to the on-die fabric on eight 256-bit
valid/ready egress ports. It is built in ASAP7 as one port partition,
``lrx_port``, hardened once and placed eight times (``u_port0`` to
``u_port7``), under the top ``alewife_lrx``, which holds the 32 queue SRAMs,
the read side of every queue, the egress and the top's ring node. Sign-off is
at the SS corner (0.63 V, 100 C) with OCV, and hold also at FF.

The pins, packet format, credit, tags, resets and ring registers are given in
the interface specification (``interface.rst``). This document gives the
clocking, the micro-architecture, the sizes and the floorplan.

Clocks and modes
----------------

========== ================== ================ ========================================
Clock      Period             Setup/hold unc.  Reaches
========== ================== ================ ========================================
fclk       941.2 ps           30 / 8 ps        read side, egress, SRAM ``rclk``
pclk_aK    1000 ps            30 / 8 ps        partition K through its clock mux, SRAM ``wclk``
pclk_bK    2000 ps            60 / 8 ps        the same, in rate B
rclk       10 ns              300 / 8 ps       ring registers in the top and every partition
scan_clk   10 ns              300 / 8 ps       every flip-flop and SRAM clock pin in scan shift
========== ================== ================ ========================================

All clocks are asynchronous to each other. The design is signed off in three
modes on one layout: ``rate_a`` (main), ``rate_b`` and ``scan_shift``.

Each partition has one glitch-free clock mux (``u_clock_mux``). The rate
select ``phy_rate_b`` passes a two-stage synchronizer on each side, and each
side's enable is set only after the other side's enable has been seen low
through its own synchronizer. Each enable gates its clock through a kit
clock-gating cell, whose latch changes the enable only while that clock is
low. The two gated clocks are ORed. Test muxes on both inputs and on the
output select ``scan_clk`` when ``test_mode`` is high, so the mux's own
flip-flops shift and the port domain is on ``scan_clk`` whatever the enables
hold. The muxed clock drives the whole port domain and leaves the partition
on ``qw_clk`` to the four SRAM write clocks and the write stage in the top.

Both port clocks are defined in both rate modes, because each side of the mux
has its own synchronizer flip-flops. The mode constraints hold the other
side's gate enable at 0, so only the selected clock reaches the port domain.
The partition's timing views are written from a merged constraint set without
that case analysis, so the top sees the clock arcs from ``pclk_a`` and
``pclk_b`` to ``qw_clk``, and the two clocks of one port are declared
logically exclusive at the top. Flat timing across the hierarchy checks that
this abstraction holds.

Port budgets count from the mean clock arrival at the registers of the port's
interface. At the top those are the write-stage registers on the muxed port
clock, so ``pcs_`` and ``nbr_`` budgets are measured against the clock that
the partition's own registers see, within the 100 ps skew target.

Receive pipeline
----------------

======= ============================ ==================================================
Cycle   Unit                         Work
======= ============================ ==================================================
1       input register               word, valid and restart marker, no logic in front
2       ``lrx_delimiter``            remaining length across words, up to two header starts
3       ``lrx_header_decode``        type to channel, flags, response tags to the matcher
4       ``lrx_aligner``              per-channel compaction and rotation to the fill offset
5       ``lrx_channel_packer`` (3)   partial rows, full and flushed rows
6       ``lrx_queue_write``          three-row write buffer, pointers, write outputs
7       write stage (top)            SRAM data, address and enable registers on ``qw_clk``
8       SRAM                         row written
======= ============================ ==================================================

The matcher, the credit counters, the restart handshake and the ring node
run beside this pipeline.

Write buffer depth
~~~~~~~~~~~~~~~~~~

Let ``S`` be the slots held in the three packers and the write buffer. A
packer holds at most 7 slots, so with an empty buffer ``S`` is at most 21. A
cycle adds at most 8 received slots, and one row (8 slots) leaves in every
cycle in which the buffer is not empty. A flush is taken only with the buffer
empty and only for a channel that receives nothing in that cycle, and it adds
at most 7 pad slots to a packer that held at least 1, while the other two
packers hold at most 14. Hence ``S`` never exceeds 30, so the buffer never holds
more than three rows. Three rows can complete in one cycle (one per channel),
so three entries are needed and suffice.

Credit
~~~~~~

Each channel has a reserve of 8 slots for padding. Its initial credit is 8 x
rows less 8:

============= ========= ==============
Region rows   Slots     Initial credit
============= ========= ==============
16            128       120
32            256       248
64            512       504
============= ========= ==============

The largest packet needs 68 slots, so a 16-row region holds it with the
reserve. A freed row returns 8 slots, of which the reserve takes first what it
has paid for pads.

Credit round trip
~~~~~~~~~~~~~~~~~

A slot sent at the PCS pins is written to the SRAM 8 port cycles later, or
later still while its row is filling. The write pointer passes two
write-stage registers and a two-stage synchronizer on ``fclk``, the read is
issued in the next cycle, and the read pointer passes a two-stage synchronizer
back on the port clock. The credit return leaves at most six port cycles after
the read. With a full row waiting, the internal round trip is therefore about
20 port cycles, which at 8 slots a cycle is 160 slots. The link adds its own
round trip (at most 64 ns, 64 port cycles in rate A and 32 in rate B), so a
channel that takes a full word every port cycle needs credit for 8 slots times
the sum:

====== ================== ============== ===================================
Rate   Loop, port cycles  Credit needed  Region that covers it
====== ================== ============== ===================================
A      64 + 20 = 84       672 slots      none (85 rows, above the 64 allowed)
B      32 + 20 = 52       416 slots      64 rows (504 slots)
====== ================== ============== ===================================

A channel of ``R`` rows therefore carries at most ``(8R - 8) / 84`` slots a
port cycle in rate A with the longest link: 1.4 for 16 rows, 2.95 for 32 rows
and 6.0 for 64 rows. With the default split (32/64/32 rows) traffic spread
evenly over the three channels (2.67 slots a cycle each) runs at full rate in
both rates. This holds for a sender that starts each packet on any
channel whose credit covers it. A sender that keeps the channels strictly in
turn waits on the channel whose turn it is, and runs below full rate. A single channel that carries all of the traffic in rate A is
held to 6.0 of 8 slots a cycle (75%) by a 64-row region, and no region
configuration gives it full rate, because the next power of two is the whole
queue. In rate B the 64-row channel of the default split carries all of the
traffic at full rate. A 16-row region (120 slots) covers 6 slots a cycle
over the internal loop alone and 1.4 slots a cycle with a 64 ns link. That is
the cost of small regions, and the configuration chooses it.

Throughput
~~~~~~~~~~

A port accepts every word (256 Gb/s in rate A, 128 Gb/s in rate B). The read
side reads one row per ``fclk`` cycle, 6.25% faster than a port at full load in
rate A, so the queue drains while ``eg_ready`` stays high.

Power
-----

The static IR-drop limit of 3% per rail is split 1% to the partition and 2% to
the top, because the drops of the two levels add. Each SRAM counts 1.5 mW.

Sizes
-----

The first synthesis of the partition at the slow corner (RVT with LVT, registers
kept, no inferred clock gates) gave the counts below. ``MATCH_ENTRIES`` may be 16
to 64. The planned 26,000 cells per partition is not reached at any setting,
and 64 entries come nearest, so the design uses 64. No function was added or cut
to approach the plan.

================= =============== =========== ============ ===========
Netlist           MATCH_ENTRIES   Cells       Flip-flops   Clock gates
================= =============== =========== ============ ===========
``lrx_port``      32              16,534      4,346        46
``lrx_port``      64              16,986      4,667        78
``alewife_lrx``   (own cells)     31,140      14,363
================= =============== =========== ============ ===========

The partition holds more flip-flops than the 3,300 estimated, because six
256-bit registers sit on the data path (input, delimiter and decode stages,
the aligner windows, the partial rows and the three-row write buffer). The
top's own logic is about twice the 16,000 estimated. Each port's read side
needs five row buffers (capture register, three skid entries and the egress
register) to read one row per ``fclk`` cycle with ``eg_ready`` registered,
because a row takes four cycles from the read to the egress register and
its place is freed one cycle after it is taken.

Placed cells
~~~~~~~~~~~~

The routed layouts hold the cells below, counted by ``make area``
(``flow/common/cell_area.py``) from each level's final DEF and its synthesized
netlist: both levels of the current flow (record 031), with release 1.3's top
beside it. Areas are the cells' LEF
outlines. Flip-flops are all scan flip-flops after the scan swap. Taps include
the end caps, and fill is filler cells only, because the flow places no decap
cells. A cell that fits no class would be counted as other and fail the table.

============================== ========= ========== ========= ========== ========= ==========
Class                          Partition            Top                  Top, release 1.3
------------------------------ -------------------- -------------------- --------------------
\                              Cells     Area (um2) Cells     Area (um2) Cells     Area (um2)
============================== ========= ========== ========= ========== ========= ==========
logic                          11,428    1,199.2    16,399    1,339.7    16,399    1,342.6
flip-flops (scan)              4,694     1,712.9    14,363    5,235.3    14,363    5,235.3
clock gates                    78        26.9       603       422.0      596       417.1
tie cells                      14        0.6        142       6.2        142       6.2
clock tree buffers             250       57.3       332       80.5       329       79.4
hold and delay cells           2,910     191.2      5,558     377.5      9,061     620.1
repair buffers (setup, slew)   2,893     229.3      9,340     777.7      12,704    1,129.3
port buffers                   297       19.8       2,262     166.4      2,253     165.8
**placed cells**               22,564    3,437.2    48,999    8,405.4    55,847    8,995.7
taps                           1,141     33.3       11,764    343.0      11,764    343.0
fill                           57,662    1,589.0    253,987   7,228.8    233,676   6,638.5
SRAMs                          0         0          32        8,988.7    32        8,988.7
partitions                     0         0          8         43,350.9   8         43,350.9
other                          0         0          0         0          0         0
============================== ========= ========== ========= ========== ========= ==========

The block places 229,511 cells (eight partitions of 22,564 and the top's
48,999), against the estimate of about 224,000 (eight partitions of 26,000
and 16,000 at the top). Synthesis gave 167,332 (17,061 a partition and 30,844
at the top). The partition grows by 32% in layout and the top by 59%.

The top's area check holds it to 8,000 hold and delay cells, 57,000 placed
cells, 200 tie cells and 85% of the rows of the SRAM logic channels filled by
cells and taps, and fails above any of them. The current top meets the first
three and misses the channel fill (``signoff/pending``).

Each hold cell is counted below by the endpoints that its output reaches
through buffers and logic, and by the rows it is placed in.

=========================================== ====== ====== ==================================== ====== ======
Endpoints delayed (top)                     now    1.3    Rows (top)                           now    1.3
=========================================== ====== ====== ==================================== ====== ======
SRAM ``wdata_in``                           3,014  3,288  logic channels of the SRAM row       4,005  5,853
SRAM address and enable pins                267    215    egress band                          1,133  1,468
flip-flop data inputs                       1,151  3,748  between the partitions and the SRAMs 77     1,116
flip-flop scan inputs (SI)                  736    644    port buffer band                     343    624
output ports                                363    900    channels between the partitions      0      0
several kinds, a clock gate or a partition  27     266
=========================================== ====== ====== ==================================== ====== ======

The cells on SRAM pins rest on the SRAM's typical-only view and are an
estimate. The SRAM logic channel rows are 85.8% filled (record 031), against
91.8% in release 1.3 and 99.1% in release 1.2. Flip-flops took half of them
in record 028.

The partition's hold cells are 12.9% of its cells (record 031). 2,208 of them
delay scan inputs and 686 data inputs, and they are the kit's HB1xp67 to
HB4xp67.

Hold timing at the top
~~~~~~~~~~~~~~~~~~~~~~

The top repairs hold after its clock trees are built, with the placement's wire
estimate, and again on global routes, in every mode at SS and FF with a margin
of 16 ps over the 8 ps hold uncertainty. ``make hold-causes-top`` lists the
endpoints below the margin on the database that hold repair starts from, by
class, with the worst and the median path of each (record 025).

Ahead of each hold repair, every end below the margin gets one delay cell at
its pin, the smallest of HB1xp67, HB2xp67 and HB3xp67 that brings it to the
margin (``flow/alewife_lrx/hold_ends.tcl``). Left to itself, the repair built
each delay from the smallest cell and chained it, 9,061 cells in 5,602 chains
in release 1.3, and at about 1,100 SRAM write-data pins it refused the single
larger cell that met hold there with hundreds of picoseconds of setup slack to
spare. An end with less than 150 ps of setup slack at SS is left to the
repair, because HB3xp67 adds up to 121 ps there. The repair then pads what is
left, and still adds a cell behind about half of the SRAM write-data pins
(record 028).

The repair on global routes buffers no net near the partitions and SRAMs for
sharper edges. Those buffers answer coupling, which the sign-off timing does
not model and no limit asks for, and in release 1.3 they stood between the
delay cells and the SRAM write-data pins, where the hold repair then padded
again (3,424 buffers and 3,365 hold cells, record 027). The scan enable and
test mode trees, which case analysis hides from every repair under the
constraints, are repaired on the library slew limits at the route stage
before the constraints are read.

Release 1.2 delayed every SRAM write-data pin by about four buffers. Nets that
buffer insertion makes are signal nets, and the estimate prices those on the
signal layers, at about twice the resistance of the clock layers that the
router gives clock nets. The SRAM write clocks' nets (one buffer beside
``qw_clk`` driving the ``wclk`` pins of a facing pair, 50 fF of pins about
40 um away) were then 95 ps long at FF in the repair's estimate against 49 ps
once routed, and the 2,048 write-data pins needed 47 ps each on average. The
tree stage now marks every net of every clock network as a clock net before it
saves the database, so the repair sees the clocks as the router will build
them, and the pins need 24 ps on average.

The wire from that buffer to the pins takes 48 ps at FF and 53 ps at SS, so the
SRAM clock keeps its delay at the fast corner, where the SRAM's 50 ps hold
time binds. It cannot be shortened at no cost. A buffer in the channel behind
the one beside ``qw_clk`` makes the SRAM clock later at both corners, one fed
straight from ``qw_clk`` loads the partition's driver and moves the write stage
about 30 ps later, and one on the write stage's own root nets brings the SRAM
clock after the write stage. An earlier SRAM clock at SS is also bounded by
flat timing's skew between the partition's latest register and the earliest
SRAM pin, 90.4 ps against 100 ps (record 027).

The hold margin covers the estimate's error. On the routed top of release 1.2
the placement estimate was compared with sign-off's extraction at every end
whose estimated hold slack was under 40 ps (``make hold-gap-top``). At FF the
estimate was optimistic by at most 3.3 ps at 99% of the ends in the rate modes
and 5.1 ps in scan shift, and by 10.8 and 15.5 ps at the worst end. The margin
is 16 ps, above the largest error measured. The flow's own extraction differs
from sign-off's by about 1 ps at these ends, so the comparison can be repeated
on a new layout before its sign-off run. The SRAM's hold time comes from its
typical-only view and gets no derate, so the ends at SRAM pins are estimates.

The top's stages use a don't-use list of their own. The kit's hold cells
HB1xp67 to HB3xp67 are allowed, and a delay then takes one or two cells where
the stock list built it from about four BUFx2 and BUFx4. HB4xp67 is barred:
in a run that allowed it the router left an M1 corner-spacing marker at the
same place in 18 of its copies and in no other cell. Flip-flops, clock gates and
latches stay barred, because they belong to the RTL's wrappers and the scan
swap, and DFFHQx4 and DFFLQx4 have no scan twin. The weak logic sizes (``xp2``
to ``xp75`` and ``x1p5``, other than the hold cells) stay barred as in
synthesis, so that the layout stages size within the cells that the netlist was
mapped and proven with. No run has shown them to hurt pin access.

The ``fclk`` trunk and taps take the kit's low threshold voltage at the start
of the repair stage, after the scan clock has been balanced, so that hold is
repaired on the clocks as they will be. Swapped after the route, as in earlier
releases, they moved every ``fclk`` register 37 ps earlier at FF, and scan
inputs behind fabric flip-flops missed hold by up to 3.6 ps (record 025).

Scan chains are stitched by location after placement, and after the clock trees
are built each chain is ordered again within each run of one clock domain. The
flip-flops of one clock leaf (a clock gate's copy or a leaf buffer) are taken
together, leaves in the order in which the chain first meets them. Neighbors in
a chain then share a leaf, apart from about 1,800 steps between leaves in all
eight chains, and the scan inputs needing delay at FF fell from 2,840 to 541.

In scan shift the write stage runs on ``qw_clk`` from the partitions, about
200 ps ahead of the fabric's flip-flops, which ``scan_clk`` reaches level with
the partitions' registers. The write pointers and levels that cross to ``fclk``
in the rate modes then miss hold at the synchronizers' first stages by up to
130 ps at SS. In shift the flip-flops load their scan inputs, but in a capture
cycle (``test_mode`` high, ``scan_en`` low) they load D with the same skew, and
no constraint set times capture. The shift constraints therefore keep the hold
check on every D pin, and those pins keep their delay cells (review row H1).

The tied pins of the top (2,048 SRAM mask pins and 24 partition pins) share tie
cells. After global placement they are grouped in strips of 12 um, at most 16
pins within 12 um, and each group gets one tie cell in its middle, 142 in all.
The nets are kept from repair, which would give each pin its own cell.

Output ports take 900 delay cells, most of them for scan shift, where
every output is held against the mean ``scan_clk`` arrival at the top's
registers. That reference sits 45 ps behind the partitions' mean arrival, where
the PCS inputs and the neighbor outputs miss hold about equally, so moving it
would move the delay cells from the outputs to the inputs.

SRAM write clocks
~~~~~~~~~~~~~~~~~

The write stage launches into the SRAM pins one cycle after it captures the
partition's data, so its clock sits between two hold windows. It must come no
later than the partition's earliest outputs to hold the partition's data, and
each SRAM write clock must come no later than the earliest write-stage register
that launches into it, with 50 ps of SRAM hold time in the typical-only view.
The SRAM clocks are one buffer beside ``qw_clk`` per facing pair with a 40 um
net, and the write-data registers hang off clock-gate copies fed from a root
buffer beside the same pin, so the SRAM clock's buffer and long net take about
as long as the registers' root buffer and clock gate. On the
means the SRAM clocks lead the write stage by about 25 ps at SS and 7 ps at FF
in the routed top, but at FF the worst write-data register launches 16 ps
before its SRAM clock once early and late arrivals are taken (review row H2),
and 2,044 of the 2,048 write-data pins need delay before repair (24 ps on
average).

Setup on the write path does not bound a lead. At the worst pairing at SS the
path keeps about 640 ps in rate A and 1,580 ps in rate B. The bound is the
100 ps skew target of the SRAM write pins against the partition's registers.
The SRAM clocks sit 75.1 to 76.9 ps ahead of them at SS on the means in the
routed top (``build/alewife_lrx/reports/final_clocks_rate_a_slow.txt``), so
they can move only about 23 ps earlier, and a later write stage moves towards
its own hold window at the partition's outputs. A buffer stage in the middle of
each channel put the write stage 17 ps later at SS and spread it less, and
the SRAM pins needed 18 ps instead of 24 on average, but the write stage's
data inputs and the neighbor outputs, which count from it, took 1,400 more
delay cells (record 025). The write stage's clock spreads over about 70 ps at FF
from its earliest early arrival to its latest late one, more than that window.
Roots in the middle of each channel spread the write stage less, but the longer
``qw_clk`` net delayed the SRAM clocks with it, and hold at the SRAM pins got
worse. A tree that narrows the write stage's spread without moving its mean or
``qw_clk`` is left for a later release.

Floorplan
---------

The partition's outline was set from its cell area after the scan swap
(3,094 um2) at 61% utilization, in a rectangle of about 1:3, and is held
there, since the specification limits the die area. The core is
41.094 x 123.120 um (761 sites by 456 rows) and the outline 43.254 x 125.280
um, both on the top's M4 and M5 track pitch. The cells after the scan swap
fill 61.2% of the core (3,098 um2). PCS, neighbor, rate, reset and port-clock pins are on the south edge on M5,
in the order of the die's own pins below them. The queue interface and the
broadcast test and reset pins are on the north edge on M5, the ring and scan
inputs on the west edge and the outputs on the east edge on M4. The clock mux
cells are fixed at the middle of the south edge next to the clock pins. The
partition routes on M1 to M5 with supply straps on M5, which are also its
supply pins.

.. image:: images/lrx_port_routed.png
   :width: 30%
   :alt: routed partition, placed cells with the clock tree above the registers

The picture of the routed partition (record 021), drawn by ``make picture``,
shows its placed cells in blue and, in yellow, the clock nets from the clock
pins through the mux and the tree's buffers. The nets from the last buffers to
the registers are left out.

The top places the eight partitions abreast above a band of 2.16 um along
the south edge, port 0 at the west, at a pitch of 49.296 um, which leaves
channels of 6.042 um between them (the limit is 10 um). The band holds a
buffer for each die pin that meets a partition pin, and the delay cells of
those pins. The 32 SRAMs form one row 6.48 um above the partitions. The rows
between hold the repair and hold buffers of the queue pins beside the SRAM
channels. At 4.32 um they were full and the router left markers there, so
they took 2.16 um from the band below the partitions (record 021).
Each port's four SRAMs make a quad of 47.464 um: two facing pairs, the west
memory of each pair mirrored, around a logic channel of 6.984 um that holds the
pair's write stage and read capture registers. With the 1 um halo the channel
rows are 4.98 um long, so every row segment gets its own taps. The egress band
above the SRAM row is 20.13 um high and holds each port's read side above its
own column, with that port's ``eg_`` pins on the north edge above it. ``fclk``
enters at the middle of the north edge, and the ring, reset and test pins are
on the west edge beside the egress band. In front of the SRAM row, which
blocks M1 to M4, their wires had to pass the gap west of the first SRAM.

=================== ========================
Item                Size
=================== ========================
die                 398.736 x 191.970 um (2.08:1)
core inset          2.160 um
partition           43.254 x 125.280 um
port buffer band    2.160 um
partition pitch     49.296 um
partitions to SRAMs 6.480 um
channel             6.042 um
SRAM                8.360 x 33.600 um
SRAM quad           47.464 um
egress band         20.130 um
=================== ========================

The top routes its signal wires on M2 to M7, with M1 left to the cells' pins
and rails, and crosses the partitions on M6 and M7 only. Its
grid has M5 straps at 2.7 um, M6 at 5.4 um and M7 at 10.8 um, and joins the
partitions' M5 pins from M6 and the SRAMs' M4 supply stripes from M5.
