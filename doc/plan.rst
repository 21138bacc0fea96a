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
both rates. A single channel that carries all of the traffic in rate A is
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

The routed layouts of record 021 hold the cells below, counted by ``make
area`` (``flow/common/cell_area.py``) from each level's final DEF and its
synthesized netlist. Areas are the cells' LEF
outlines. Flip-flops are all scan flip-flops after the scan swap. Taps include
the end caps, and fill is filler cells only, because the flow places no decap
cells. A cell that fits no class would be counted as other and fail the table.

============================== ========= ========== ========= ==========
Class                          Partition            Top
------------------------------ -------------------- --------------------
\                              Cells     Area (um2) Cells     Area (um2)
============================== ========= ========== ========= ==========
logic                          11,838    1,266.4    16,400    1,340.1
flip-flops (scan)              4,669     1,706.2    14,363    5,235.3
clock gates                    78        26.8       598       418.5
tie cells                      14        0.6        2,072     90.6
clock tree buffers             239       56.6       332       80.0
hold and delay cells           2,916     186.9      20,513    1,659.5
repair buffers (setup, slew)   1,782     153.7      12,825    1,145.7
port buffers                   334       22.1       2,253     165.8
**placed cells**               21,870    3,419.4    69,356    10,135.5
taps                           1,141     33.3       11,764    343.0
fill                           58,156    1,606.8    193,639   5,498.6
SRAMs                          0         0          32        8,988.7
partitions                     0         0          8         43,350.9
other                          0         0          0         0
============================== ========= ========== ========= ==========

The block places 244,316 cells (eight partitions of 21,870 and the top's
69,356), against the estimate of about 224,000 (eight partitions of 26,000
and 16,000 at the top). Synthesis gave 166,860 (17,002 a partition and 30,844
at the top). The partition grows by 29% in layout and the top by 125%.

Hold cells are the top's largest class, 30% of its placed cells and 16% of
their area. The top's repair times hold in every mode at the slow and the fast
corner with a 15 ps margin, and before it ran the fast corner missed hold at
3,083 endpoints in ``rate_a`` and 3,707 in ``scan_shift`` (repair log of
record 013). Each hold cell is counted below by the endpoints that its output
reaches through buffers and logic, and by the rows it is placed in.

=========================================== ===== ==================================== ======
Endpoints delayed (top)                     Cells Rows (top)                           Cells
=========================================== ===== ==================================== ======
SRAM ``wdata_in``                           8,527 logic channels of the SRAM row       11,933
SRAM ``waddr_in``, ``wen_in``, ``raddr_in`` 479   egress band                          4,612
flip-flop data inputs                       5,770 between the partitions and the SRAMs 3,015
flip-flop scan inputs (SI)                  3,549 port buffer band                     949
output ports                                1,552 channels between the partitions      4
several kinds, or a clock gate              636
=========================================== ===== ==================================== ======

Most of them sit in the SRAM channels on the write side. The SRAM's timing
view is a typical one, used unchanged at every corner, and asks for 50 ps of
hold on every write pin. At FF the write-stage registers' clock-to-output is
far shorter, so each of the 2,048 write-data pins gets about four buffers.
The 9,006 cells on SRAM pins rest on the SRAM's typical-only view and are an
estimate. The data inputs are mostly the write-stage registers fed from
partition pins and the first stage of the write-pointer synchronizers, and the
scan inputs are mostly the chains through the read side's row buffers. At the
top the hold cells are BUFx2 and BUFx4 buffers, not the kit's HB delay cells,
because the top's stages keep the don't-use list, which names every ``xp``
cell, while the partition's repair uses HB1xp67 to HB4xp67.

The partition's hold cells are 13.3% of its cells. 2,144 of them delay scan
inputs and 716 data inputs. The top's 2,072 tie cells come from placement's
repair, which gives each tied pin of the SRAMs and partitions a tie cell of its
own. Its repair buffers come from timing-driven placement, setup repair (1,833
inserted and 455 removed) and the route stage's slew repair (3,458), as the
repair and route logs of record 021 count them.

Floorplan
---------

The partition's outline follows from its cell area after the scan swap
(3,094 um2) at 61% utilization, in a rectangle of about 1:3. The core is
41.094 x 123.120 um (761 sites by 456 rows) and the outline 43.254 x 125.280
um, both on the top's M4 and M5 track pitch. PCS, neighbor, rate, reset and port-clock pins are on the south edge on M5,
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

The top routes on M1 to M7 and crosses the partitions on M6 and M7 only. Its
grid has M5 straps at 2.7 um, M6 at 5.4 um and M7 at 10.8 um, and joins the
partitions' M5 pins from M6 and the SRAMs' M4 supply stripes from M5.
