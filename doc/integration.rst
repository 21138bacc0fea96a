Integration of ALEWIFE-LRX
==========================

ALEWIFE-LRX is handed to the chip as one hard macro, ``alewife_lrx``. It
receives eight ports of link traffic from the PHY and PCS on its south edge
and presents each port's queued rows to the fabric on its north edge. Inside,
the partition ``lrx_port`` is placed eight times (``u_port0`` to
``u_port7``, port 0 at the west) under the top's own logic and 32 SRAMs
(``fakeregfile_128x64``). The chip places only ``alewife_lrx``. The
partition's views are handed off as well, for reading the top's netlist and
layout.

Pins, packets, credit, resets and registers are specified in the interface
specification (``interface.rst``), and clocking, sizes and floorplan in the
design plan (``plan.rst``). Figures name the run that made them, most of
them the clean sign-off of both levels in record 021. Its layouts follow
release 1.0 (commit c949857, record 019) with the partition's ``scan_shift``
constraints corrected at ``qw_clk``, more rows between the partitions and
the SRAMs, and the ring, reset and test pins moved up the west edge beside
the egress band. The pins of the south and north edges did not move.
Release 1.1 (commit 6cf6067, record 022) rebuilt the same layouts byte for
byte and signed them off under ``--release``. Release 1.2 (commit 50df3c3,
record 024) is release 1.1 with the tag drop ECO (below). Release 1.3 builds
the top's own layout again with fewer hold, delay and tie cells (below), and
the top's clock, power and timing figures name record 025. The current
layouts of both levels are record 031's (below). Its sign-off figures are in
the README and its power here; a figure that names an earlier record was
measured on release 1.3's layouts and was not measured again. Figures that
rest on the SRAM's typical-only timing and power view are marked as
estimates.

Changes in release 1.5
----------------------

The error counts' ring copies are mended at a ring reset, and both levels are
laid out again from that RTL (record 031). For the chip this changes the
following.

* A ring read of MISMATCH_COUNT or ORPHAN_COUNT never returns a count that
  did not exist. A read whose header the port's ring node takes from the third
  to the seventh ``rclk`` edge after ``rst_ring_n`` rises returns the counts
  held from before the ring reset (interface, Port node registers).
* The pins, the outline and the abstract of both levels are unchanged. The
  cells inside both levels, the scan chains and the timing views are new, so
  test patterns and timing must come from this layout's views.
* The top places 48,999 cells of its own, 5,558 of them hold and delay cells.

Changes in release 1.4
----------------------

The tag drop is part of the RTL, three faults at the port's resets are
mended, and both levels are laid out again from that RTL (record 029). For
the chip this changes the following.

* A ring reset no longer lets a port restarting at its start take a torn or
  refused region split. A port's queue restart waits while the ring node is
  in reset (interface, Ring reset).
* A port reset keeps the STATUS events that the port decoded before it, and
  the error counts' ring copies step down to zero after it, one count a port
  cycle (interface, Port node registers).
* The pins and the outline of both levels are unchanged. The partition's
  outline is held at release 1.3's (43.254 x 125.280 um). The cells inside
  both levels, the scan chains and the timing views are new, so test patterns
  and timing must come from this layout's views.
* The top places 48,824 cells of its own, 5,514 of them hold and delay cells.

Changes in release 1.3
----------------------

Release 1.3 is release 1.2 with the top's own layout built again to recover
area (``plan.rst``, Hold timing at the top, and record 025). The partition,
its tag drop ECO and every pin are those of release 1.2. For the chip this
changes the following.

* The pins, the abstract (LEF) and the outline of both levels are unchanged.
  The top places 55,847 cells of its own where release 1.2 placed 69,356,
  most of the difference in hold and delay cells and tie cells.
* The scan chains run through the same flip-flops in the same eight chains,
  but the top's flip-flops are ordered anew within each clock domain by
  clock leaf. Test patterns must be generated from this release's chain list
  (``build/alewife_lrx/scan_order_chains.txt``, or the hand-off netlist).
* The ``fclk`` trunk and taps take the low threshold voltage before hold
  repair instead of after the route. The clock arrivals below are this
  release's.
* The top's timing views and power figures are rebuilt from the new layout.

Changes in release 1.2
----------------------

The tag drop ECO (``eco.rst``) lets the block serve links of up to 64 ns round
trip in either rate, where release 1.1 held only for less than 14 ns in rate
A and 12 ns in rate B. For the chip this changes the following.

* The port drops every tag that arrives on ``nbr_tag`` from the first port
  cycle in which ``rst_port_n[K]`` is low until ``nbr_credit_restart[K]`` is
  low again. The neighbor's tag path must be no slower than its word path, it
  sends restart words only while it sees ``nbr_credit_restart[K]`` high, it
  sends no response to a read whose tag it entered before it saw the rise,
  and it sees the ``nbr_`` outputs of a port in pin order (interface, Port
  reset).
* ``rst_port_n[K]`` may be asserted at any time and is released no earlier
  than one link round trip after the last fall of ``nbr_credit_restart[K]``
  (Resets below).
* A channel needs more credit to run at full rate on a long link. With the
  default split and a 64 ns link, traffic spread evenly over the three
  channels runs at full rate for a sender that starts each packet on any
  channel whose credit covers it, and below full rate for one that keeps the
  channels strictly in turn. A single channel carrying all of it in rate A
  runs at 75% at most (plan, Credit round trip).
* The pins, the abstract (LEF) and the outline of both levels are those of
  release 1.1. The top's own layout is release 1.1's byte for byte, and its
  layout stream carries the ECO partition in all eight places.
* The partition's timing views are rebuilt. The clock-to-output arcs of
  ``nbr_credit_restart`` are up to 4.3 ps slower at SS and 1.9 ps at FF, and
  no other arc moves by more than 0.8 ps (record 023, ``make eco-arcs``).

Outline and pins
----------------

The macro is a rectangle of 398.736 x 191.970 um with its origin at the lower
left corner. The pins below are given for orientation R0, in which the south
edge faces the PHYs and PCS of ports 0 to 7 from west to east and the north
edge faces the fabric. The abstract blocks M1 to M7 over the whole outline,
so chip wiring crosses the macro on M8 and M9 only.

========= ======= ===== ======================================================
Edge      Layer   Pins  Contents
========= ======= ===== ======================================================
south     M5      2,464 ``pcs_``, ``nbr_``, ``phy_rate_b``, ``rst_port_n``,
                        ``pclk_aK``, ``pclk_bK``, 308 pins a port
north     M5      2,089 ``eg_`` pins, 261 a port, and ``fclk``
west      M4      42    ring, ``rclk``, resets of the fabric and ring, test
                        and scan pins
east      none    0
over core M7      2     ``VDD`` and ``VSS`` straps (see Supply)
========= ======= ===== ======================================================

Every signal pin is 0.024 um wide and reaches 0.084 um in from the edge, on
the M4 or M5 track grid (0.048 um). Pin positions below are the centers read
from the routed top of record 021 (``build/alewife_lrx/final.def``).

South edge
~~~~~~~~~~

Each pin on the south edge lies on the same track as the partition pin that
it connects to, which is 4.32 um further north. Port K's 308 pins run from
x = 6.252 + 49.296 K to 47.292 + 49.296 K um, in the order below from west to
east. The partition spreads its pins evenly over its M5 tracks, so
neighboring pins are 0.144 or 0.096 um apart. Buses carry the port index outermost, so bit i of a
bus that is w bits wide for each port is pin ``bus[w K + i]``.

================================== ===== =================
Pins of port K, west to east       Count x for port 0 (um)
================================== ===== =================
``pcs_rx_data``, bits 0 to 152     153   6.252 to 26.556
``pclk_aK``                        1     26.700
``pclk_bK``                        1     26.844
``pcs_rx_data``, bits 153 to 255   103   26.988 to 40.620
``pcs_rx_valid``                   1     40.764
``pcs_rx_restart``                 1     40.860
``nbr_tag_valid``                  1     41.004
``nbr_tag``, bits 0 to 7           8     41.148 to 42.060
``nbr_match_valid``, bits 0 to 1   2     42.204 to 42.348
``nbr_match_tag``, bits 0 to 15    16    42.492 to 44.508
``nbr_credit_slots``, bits 0 to 17 18    44.604 to 46.908
``nbr_credit_restart``             1     47.004
``phy_rate_b``                     1     47.148
``rst_port_n``                     1     47.292
================================== ===== =================

North edge
~~~~~~~~~~

Port K's 261 egress pins are centered over partition K at a pitch of 0.144
um, from x = 8.028 + 49.296 K to 45.468 + 49.296 K um, in the order below.
``fclk`` is at x = 199.356 um, the middle of the edge.

=============================== ===== ===================
Pins of port K, west to east    Count x for port 0 (um)
=============================== ===== ===================
``eg_channel``, bits 0 to 1     2     8.028 to 8.172
``eg_data``, bits 0 to 255      256   8.316 to 45.036
``eg_ready``                    1     45.180
``eg_restart``                  1     45.324
``eg_valid``                    1     45.468
=============================== ===== ===================

West edge
~~~~~~~~~

``scan_in[k]`` sits at the height of chain k's input on partition 0, one in
each eighth of the partition's height. The other 34 west pins sit beside the
egress band, at a pitch of 0.192 um in name order.

====================================== ===== =======================
Pins, south to north                   Count y (um)
====================================== ===== =======================
``scan_in[0]`` to ``scan_in[7]``       8     13.116, 28.476, 43.884,
                                             59.244, 74.652, 90.060,
                                             105.420, 120.828
``rclk``                               1     176.460
``ring_in_data[0]`` to ``[7]``         8     176.652 to 177.996
``ring_in_first``, ``ring_in_valid``   2     178.188, 178.380
``ring_out_data[0]`` to ``[7]``        8     178.572 to 179.916
``ring_out_first``, ``ring_out_valid`` 2     180.108, 180.300
``rst_fab_n``, ``rst_ring_n``          2     180.492, 180.684
``scan_clk``, ``scan_en``              2     180.876, 181.068
``scan_out[0]`` to ``scan_out[7]``     8     181.260 to 182.604
``test_mode``                          1     182.796
====================================== ===== =======================

Supply
------

``VDD`` and ``VSS`` are vertical M7 straps 0.544 um wide that run the full
core height, from y = 2.151 to 189.819 um. ``VSS`` has 37 straps at x =
4.160 + 10.8 n um and ``VDD`` 36 straps at x = 9.560 + 10.8 n um, so the
two nets alternate every 5.4 um. The chip connects to them from M8, and
every strap is a pin. Inside, the grid is built as follows.

========= ============ =========== ========= ===================================
Level     Layer        Width (um)  Pitch     Connects
========= ============ =========== ========= ===================================
top       M1, M2       0.018       cell rows cell rails
top       M5           0.120       2.7 um    rails, and the SRAMs' M4 supply
                                             stripes
top       M6           0.288       5.4 um    M5, and the partitions' M5 straps
top       M7           0.544       10.8 um   M6, the macro's supply pins
partition M1, M2       0.018       cell rows cell rails
partition M5           0.120       5.4 um    rails, and the partition's supply
                                             pins
========= ============ =========== ========= ===================================

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add: 1% for the partition and 2% for the top. Sign-off
computes the drop at the typical corner (0.70 V) with the power of the
workload run, feeds each net at the M7 pins, and counts 1.5 mW for every SRAM
and each partition's power from its own run. The drop of the chip's grid down
to the M7 pins is not part of these figures.

=========== ======= ================== ================== ==========
Level       Share   VDD                VSS                Run
=========== ======= ================== ================== ==========
partition   1%      0.275% (1.92 mV)   0.258% (1.81 mV)   021
top         2%      1.369% (9.58 mV)   1.185% (8.30 mV)   021
both        3%      1.64%              1.44%
=========== ======= ================== ================== ==========

The top's worst points lie over partitions 6 (``VDD``) and 7 (``VSS``). Its
figures include the SRAMs' power and are estimates.

Clocks
------

Every clock pin is a scalar, and all clocks are asynchronous to each other.

============= =================== ======== ============ ==========================================
Clock         Pin                 Period   Uncertainty  Reaches
                                           setup / hold
============= =================== ======== ============ ==========================================
``fclk``      north, x 199.356    941.2 ps 30 / 8 ps    read side, egress, SRAM read clocks
``pclk_aK``   south, x 26.700 +   1000 ps  30 / 8 ps    partition K through its clock mux, port
              49.296 K                                  K's write stage and four SRAM write clocks
``pclk_bK``   south, x 26.844 +   2000 ps  60 / 8 ps    the same in rate B
              49.296 K
``rclk``      west, y 176.460     10 ns    300 / 8 ps   ring registers of the top and every
                                                        partition
``scan_clk``  west, y 180.876     10 ns    300 / 8 ps   every flip-flop and SRAM clock in
                                                        ``scan_shift``
============= =================== ======== ============ ==========================================

``fclk`` is the fabric clock. ``pclk_aK`` and ``pclk_bK`` are port K's two
PHY clocks, and both are defined in both rate modes. The glitch-free mux in
partition K (``u_clock_mux``) passes the one that ``phy_rate_b[K]`` selects,
and its output drives the whole port domain and leaves the partition on
``qw_clk`` for the write stage and the SRAM write clocks. The two clocks of
one port are logically exclusive at the top. ``rclk`` is the ring clock and
``scan_clk`` the shift clock. With ``test_mode`` high, test muxes put
``scan_clk`` on the roots of ``fclk``, ``rclk`` and every port clock.

Port budgets count from the mean clock arrival at the registers of each
interface, not from the pin. The chip must therefore clock its own registers
on the far side of a budgeted port at the pin arrival plus the insertion
below. A difference between the two shortens the budget of either the inputs
or the outputs. The references are port K's write-stage registers for the
``pcs_`` and ``nbr_`` pins, the egress registers for ``eg_`` and the top's
ring node for ``ring_``. Sign-off gives these mean arrivals (record 025):

============ ============== ======================= ============== ============== ===
Clock        Mode           Reference registers     SS mean (ps)   FF mean (ps)   Run
============ ============== ======================= ============== ============== ===
``fclk``     rate modes     at ``eg_`` pins (2,200) 267.1          158.8          025
``pclk_aK``  ``rate_a``     port K's write stage    367.0 to 369.5 212.6 to 213.9 025
``pclk_bK``  ``rate_b``     port K's write stage    364.9 to 367.4 211.1 to 212.5 025
``rclk``     rate modes     at ``ring_`` pins (15)  346.1          202.3          025
``scan_clk`` ``scan_shift`` at data pins (2,319)    690.5          393.4          025
============ ============== ======================= ============== ============== ===

The swap of the ``fclk`` trunk to the low threshold voltage (record 014)
moved every ``fclk`` sink 34.9 ps earlier at SS, and ``scan_clk`` passes the
same trunk in ``scan_shift``. Since release 1.3 the swap is made before hold
repair (record 025).

The flow's clock report of release 1.3's top (record 026, ``make final-top``,
``build/alewife_lrx/reports/final_clocks_MODE_CORNER.txt``) gives every
sink, in ps. Spread is the difference between the earliest and latest sink,
each taken at the mean of its early and late arrival. Ranges run over the
eight ports.

============================== ====== ============== ====== ============ ============== ====== ============
Sinks                          Count  SS             SS     SS           FF             FF     FF
                                      mean           latest spread       mean           latest spread
============================== ====== ============== ====== ============ ============== ====== ============
``fclk``, registers            11,802 262.7          311.4  43.9         155.6          185.2  28.1
``fclk``, SRAM read clocks     32     236.5          260.9  11.2         140.2          156.3  9.3
``pclk_aK``, write stage       316    367.7 to 369.9 437.8  32.4 to 39.1 212.7 to 214.1 257.4  23.0 to 28.7
``pclk_aK``, SRAM write clocks 4      343.3 to 345.1 382.3  12.0 to 13.5 205.5 to 207.0 231.0  12.8 to 14.1
``pclk_aK``, partition K       \-     420.1 to 420.3 \-     \-           223.0 to 223.1 \-     \-
``pclk_bK``, write stage       316    365.7 to 367.8 436.1  32.4 to 39.1 211.3 to 212.7 256.3  23.0 to 28.7
``rclk``, top's registers      33     340.4          364.8  0.9          197.7          211.8  1.3
============================== ====== ============== ====== ============ ============== ====== ============

The SRAM clock rows rest on the SRAM's typical-only view for the pin loads
and are estimates. Inside each partition, the port clock reaches its latest
register 465.3 ps after the partition's pin at SS, against the 595 ps target,
with a skew of 35.0 ps against 80 ps (partition clock check, record 021). The
write stage runs 50.2 to 52.4 ps and the SRAM write clocks 74.8 to 76.9 ps
ahead of the partition's registers at SS in both rates (top clock check,
record 026). Flat timing across both levels put the write stage at most 91.5
ps from the partition's registers, against 100 ps (record 026).

``fclk`` reaches its latest register 317.2 ps after the pin at SS in flat
timing with sign-off's parasitics, with a skew of 52.3 ps (record 026). The
flow's own extraction gives 311.4 ps at the latest register and 260.9 ps at
the latest SRAM read clock.

Port budgets
------------

Each ``pcs_`` and ``nbr_`` pin of port K is timed against that port's clock
of the mode (``pclk_aK`` in ``rate_a``, ``pclk_bK`` in ``rate_b``). Delays
are outside the macro, counted from the reference clock's mean arrival, and
every minimum delay is 0. The column Inside is what the budget leaves inside
the macro, the period less the delay less the setup uncertainty.

================ === ======== ========== ========== ============== =========================================================
Group            Dir Clock    ``rate_a`` ``rate_b`` Inside, A / B  Pins
================ === ======== ========== ========== ============== =========================================================
PCS data         in  port K   450 ps     900 ps     520 / 1,040 ps ``pcs_rx_data``, ``pcs_rx_valid``,
                                                                   ``pcs_rx_restart``
neighbor tags    in  port K   500 ps     1,000 ps   470 / 940 ps   ``nbr_tag_valid``, ``nbr_tag``
neighbor returns out port K   500 ps     1,000 ps   470 / 940 ps   ``nbr_match_valid``, ``nbr_match_tag``,
                                                                   ``nbr_credit_slots``, ``nbr_credit_restart``
egress ready     in  ``fclk`` 470 ps     470 ps     441.2 ps       ``eg_ready``
egress rows      out ``fclk`` 400 ps     400 ps     511.2 ps       ``eg_valid``, ``eg_data``, ``eg_channel``,
                                                                   ``eg_restart``
ring in          in  ``rclk`` 4 ns       4 ns       5.7 ns         ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
ring out         out ``rclk`` 4 ns       4 ns       5.7 ns         ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
================ === ======== ========== ========== ============== =========================================================

The other pins carry no budget.

============= ============== ============================== ===============================================
Group         Mode           Pins                           Constraint
============= ============== ============================== ===============================================
asynchronous  rate modes     ``rst_fab_n``, ``rst_ring_n``, at most 900 ps to the first synchronizer stage,
                             ``rst_port_n``, ``phy_rate_b`` clock latency ignored, no hold check
scan data     rate modes     ``scan_in``, ``scan_out``      bounded at 900 ps the same way, no hold check
test controls every mode     ``test_mode``, ``scan_en``     held by case analysis, not timed
shift         ``scan_shift`` every data pin                 4 ns in and out against ``scan_clk``, minimum 0
============= ============== ============================== ===============================================

The constraints drive every input with a ``BUFx4_ASAP7_75t_R``, load every
output with 5 fF and derate delays by 5% either way. The SRAM's arcs are
derated by 10% either way instead, because its view is typical only. In the
rate modes the arcs of the idle port clock are disabled at the partition pins
and stopped at the write stage's clock gates and the SRAM write clocks.

All port checks passed in the sign-off run of record 025. The tightest port
paths are the ``eg_ready`` inputs, with 15.9 ps of setup slack at SS in both
rate modes, and the ``nbr_`` outputs follow with 97.6 ps in ``rate_a``
(``build/signoff/alewife_lrx/report.json``, check ``slack``).

Resets
------

Each clock domain has its own active-low reset pin, which passes a two-stage
synchronizer on that domain's clock inside the macro. The domain's clock must
therefore run while its reset is low. Every reset must be asserted at
power-up and held low for at least 16 ns, and each ``rst_port_n[K]`` for as
long as the interface gives for power-up (Restarts and resets).

================= ============================== ======== =============================================
Pin               Domain                         Clock    Effect
================= ============================== ======== =============================================
``rst_port_n[K]`` port K's receive logic         port K   drops framing, credit and tags, drives
                                                          ``nbr_credit_restart[K]`` high within four
                                                          port cycles (at power-up, once the clock mux
                                                          has settled), discards words, restarts port K's
                                                          queue and takes its region configuration
``rst_fab_n``     read side of every queue and   ``fclk`` restarts every queue. Framing, matchers, credit
                  the egress                              counters and the region configuration in use
                                                          are kept
``rst_ring_n``    ring transport, STATUS flags   ``rclk`` leaves the configuration in use and the port
                  and region registers                    counters as they are
================= ============================== ======== =============================================

Resets may be asserted and released in any order. A queue leaves reset only
when both its port side and its fabric side are out, through the restart
handshake of the specification, and the bench overlaps port and fabric resets
in three orders (``fabric_reset``). A row already presented on the egress
stays until it is taken, whatever happens to the port's own reset. A fabric
reset drops it. The first row of
each channel after a queue restart carries ``eg_restart``.

After ``rst_port_n[K]`` rises, the port waits for the first restart word
(``pcs_rx_restart`` high, every slot idle) from its neighbor, lowers
``nbr_credit_restart[K]`` and returns its initial credit once the queue runs.
Bit K of the top node's ``QUEUE_RUN`` register is 1 while port K's queue
runs. The link round trip, from an ``nbr_`` output pin through the neighbor
back to the input pin that answers it, must not exceed 64 ns in either rate.
``rst_port_n[K]`` may fall at any time, but it must not rise again until one
link round trip after the last fall of ``nbr_credit_restart[K]``, counting a
fall in the first cycles after ``rst_port_n[K]`` fell.

A power-up that needs no second port reset runs as follows:

1. Hold every reset low with every clock running.
2. Release ``rst_ring_n`` and ``rst_fab_n``.
3. Write the region registers of every port whose split differs from the
   reset values (see Region configuration).
4. Release the eight ``rst_port_n``.

Rate switch
-----------

``phy_rate_b[K]`` selects ``pclk_bK`` when high. It may change only while port
K is held in reset:

1. Assert ``rst_port_n[K]``.
2. Change ``phy_rate_b[K]``.
3. Hold ``rst_port_n[K]`` low for at least 40 ns after the change. The PCS
   and the neighbor move to the new clock within that time.
4. Release ``rst_port_n[K]``. The port's reset is released on the new clock,
   and the restart with the neighbor follows as after any port reset.

Both of port K's clocks must run across the change. The old side of the mux
closes its gate on its own clock, and the new side opens only after it has
seen that gate closed through its own synchronizer. The mux then switches
without a pulse shorter than either clock's half period. The switch-over
simulation makes 50 switches each way on each of eight ports, with a
different phase between the two clocks on each, and judges the mux output
and ``qw_clk``. With the cells' functional models no pulse was narrower than
500 ps on the routed partition or the routed top (record 021). With delays
at SS the steady clock at the top's mux outputs is high 508.4 ps and low
491.6 ps, and no switch makes a pulse narrower than that (records 015 and
021).

Region configuration
--------------------

Each port's queue of 128 rows is split among its three channels by the port
node's registers ``REGION0`` to ``REGION2`` (ring addresses 0x01 to 0x03 of
nodes 0 to 7). After a ring reset the split is 32 rows for channel 0, 64 for
channel 1 and 32 for channel 2. Frames, register fields and the rules of a
valid configuration are given in the interface specification, section Ring.

A ring write to a region register takes effect only when port K's queue
restarts after a port reset. The port captures the three registers then, and
the fabric side takes the port's copy when it restarts. A fabric reset alone
keeps the configuration in use, and a ring reset changes no configuration in
use. An invalid configuration is not captured, the port keeps the one it has,
and bit 5 of its ``STATUS`` register is set. A port's split is changed as
follows:

1. Write ``REGION0`` to ``REGION2`` of node K over the ring.
2. Reset port K as above.
3. Wait for bit K of ``QUEUE_RUN`` (address 0x01 of node 8), then read
   ``STATUS`` of node K. Bit 5 set means that the configuration was refused.
   Writing 1 clears it.

Test
----

``test_mode`` high puts ``scan_clk`` on every clock root and bypasses the
reset synchronizers, and the SRAMs' write and read enables are held off. The
test muxes are not glitch-free, so ``test_mode`` may change only while
``scan_clk`` and the functional clocks are low. In test mode every reset must
be held low for at least four rising edges of ``scan_clk``. After test mode,
the fabric and every port must be reset before traffic resumes.

``scan_en`` high with ``test_mode`` high shifts the eight chains, at 100 MHz
or slower. ``scan_en`` also drives the test enable of every clock gate. Only
shift is signed off (mode ``scan_shift``). The constraints hold ``scan_en``
and ``test_mode`` constant in every mode, so neither is timed, and each must
change only while ``scan_clk`` is stopped.

Chain k runs from ``scan_in[k]`` through chain k of partitions 0 to 7 in
order and then through the top's own flip-flops to ``scan_out[k]``, both pins
on the west edge. The ten flip-flops of each partition's clock mux are on
chain 0. The chains hold 51,715 scan cells. Where the number of inversions
along a chain is odd, the chain delivers the complement of what was shifted
in.

====== ============= ============== ========= ============ ============ ==========
Chain  ``scan_in``   ``scan_out``   Cells     Each         Top's own    Output
       y (um)        y (um)                   partition
====== ============= ============== ========= ============ ============ ==========
0      13.116        181.260        6,467     584          1,795        inverted
1      28.476        181.452        6,467     584          1,795        inverted
2      43.884        181.644        6,460     583          1,796        same
3      59.244        181.836        6,467     584          1,795        inverted
4      74.652        182.028        6,467     584          1,795        inverted
5      90.060        182.220        6,460     583          1,796        same
6      105.420       182.412        6,467     584          1,795        inverted
7      120.828       182.604        6,460     583          1,796        same
====== ============= ============== ========= ============ ============ ==========

Lengths and inversions come from the scan shift simulation through every
chain on the routed netlists (``make check-scan-top``,
``build/checks/scan_shift_top.txt``, record 025) and agree with the chain
files ``build/alewife_lrx/scan_order_chains.txt`` and
``build/lrx_port/scan_chains.txt``. The top's flip-flops are stitched by place
after placement and ordered again by clock leaf within each clock domain once
the clock trees are built, so the order inside the top's part of a chain is
that of ``scan_order_chains.txt``.

Power
-----

Power is measured by sign-off in ``rate_a`` at the typical corner, with the
activity of the bench's ``workload`` run, which drives all eight ports at
full load for 2,060.6 ns. The partition's figure comes from ``u_port0`` in
the same bench.

============================== ========== ===============================================
Part                           Power      Run
============================== ========== ===============================================
macro, ``rate_a``, TT          321.2 mW   031, estimate
top's own cells                25.3 mW    031
32 SRAMs                       230.5 mW   031, estimate (182.5 mW from the view and
                                          1.5 mW added for each SRAM)
8 partitions                   65.4 mW    8.17 mW each (031)
partition, ``rate_a``, TT      8.17 mW    031
macro, ``rate_b``              not run
macro, ``scan_shift``          not run
============================== ========== ===============================================

The split of the macro's power comes from sign-off's power of each instance
in record 031 (``build/signoff/alewife_lrx/power/instances.tsv``). The
workload runs behind a 64 ns link, so its activity holds more of the start
than release 1.3's, whose macro took 343.0 mW (record 025). The SRAM figures rest on the SRAM's typical-only view and are
estimates.

Hand-off views
--------------

``make views`` writes both levels' views into ``build/views/LEVEL/`` from
their finished layouts. ``make signoff`` builds and checks them last, from
the layouts that it has just signed off (record 021). Record 016 describes
them.

=================================== ============================================== ============== ===========
File (``build/views/alewife_lrx/``) Content                                        Mode           Corner
=================================== ============================================== ============== ===========
``alewife_lrx.gds``                 layout with the cells and partitions merged in all            all
``alewife_lrx.lef``                 abstract                                       all            all
``alewife_lrx_rate_a_slow.lib``     timing model                                   ``rate_a``     SS
``alewife_lrx_rate_a_typical.lib``  timing model                                   ``rate_a``     TT
``alewife_lrx_rate_a_fast.lib``     timing model                                   ``rate_a``     FF
``alewife_lrx_rate_b_slow.lib``     timing model                                   ``rate_b``     SS
``alewife_lrx_rate_b_typical.lib``  timing model                                   ``rate_b``     TT
``alewife_lrx_rate_b_fast.lib``     timing model                                   ``rate_b``     FF
``alewife_lrx.v``                   routed netlist without fill and taps           all            all
``alewife_lrx_physical.v``          routed netlist with fill, taps and supplies    all            all
``alewife_lrx_slow.spef``           the flow's extraction                          all            SS
``alewife_lrx_typical.spef``        the same extraction                            all            TT
``alewife_lrx_fast.spef``           the same extraction                            all            FF
``alewife_lrx_rate_a.sdc``          the mode's constraints, evaluated              ``rate_a``     all
``alewife_lrx_rate_b.sdc``          the mode's constraints, evaluated              ``rate_b``     all
``alewife_lrx_scan_shift.sdc``      the mode's constraints, evaluated              ``scan_shift`` all
=================================== ============================================== ============== ===========

``build/views/lrx_port/`` holds the same set for the partition, except that
its three timing models (``lrx_port_slow.lib``, ``lrx_port_typical.lib``,
``lrx_port_fast.lib``) serve both rate modes, because they are written
without the case analysis on the clock mux. The corners are SS (0.63 V, 100
C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

``scan_shift`` has no timing model of its own. Its constraints define only
``scan_clk``, with ``test_mode`` and ``scan_en`` held at 1 and the functional
clocks at 0, so shift is timed with the netlists, the parasitics and
``alewife_lrx_scan_shift.sdc``. The three SPEF files of a level hold the same
extraction, because the kit has one set of extraction rules. The 32 SRAM
cells in the top's GDS are empty, since the kit has no layout of
``fakeregfile_128x64``, and the memory's own layout must be merged at
integration.

The models leave out the global derate, input drivers and power, and time
the asynchronous inputs and ``scan_in`` without a hold check. The 900 ps
bounds of those pins are in the handed-off constraints and must be applied
by the chip. The models agreed with flat timing of both netlists within 9.3
ps at every ``pcs_``, ``nbr_``, ``eg_`` and ``ring_`` pin, at SS and FF in
both rate modes, on the flow's extraction (record 021, 3.8 ps in record
016). The largest gap is the hold check of ``eg_ready`` at SS, where the
model's slack is 9.3 ps below flat timing's, so the model is pessimistic
there.

Known limits
------------

* Timing at the SRAM pins, the SRAM clock arrivals, the SRAMs' power and the
  top's IR drop rest on the SRAM's typical-only view and are estimates. So
  does the number of hold cells on the SRAM pins (3,014 in ``make area`` on
  the layout of record 031), which that view's 50 ps hold at every corner put
  there.
* The top's GDS holds no SRAM layout (see Hand-off views).
* The link round trip must stay within 64 ns. Release 1.1, without the ECO,
  holds only for less than 14 ns in rate A and 12 ns in rate B.
* The read side reads up to five rows ahead of the egress handshake and frees
  a row's credit at the read, not at the take.
* A flush of a partial row may be put off without bound while the other
  channels keep every slot of every word busy.
* In test mode the egress presents the data of the last row read before
  ``test_mode`` rose, and the queue contents no longer match their pointers
  afterwards.
* The kit has no antenna rules, so antennas were not checked. Sign-off's DRC
  accepts the marker classes that a stock ASAP7 block also has, of which the
  top's run counted 107,091 markers (record 021).
* The models and SPEF files carry the flow's extraction. Against sign-off's,
  the models are up to 12 ps optimistic on hold at the ``ring_`` inputs at SS
  (record 016).
* The SRAM channels are 85.8% full (record 031), so the routing of the SRAM
  pins has little room to spare. Three of the eight routed builds of record 025 left no
  marker.
* Power was measured in ``rate_a`` only.
