Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each row gives a case that failed on the plan
as first written, its severity, the fix that the specification now carries,
and the testbench run or flow run that covers it. Bench runs are named by
their plusargs (``+test=NAME``) in ``tb/alewife_lrx_tb.sv``. A second round,
on the plan and the first specification, added rows S1 to S6. Rows B1 to B13
are findings on the built design, from its sign-off runs, the benches, the
layout records and a reading of its reset paths. Rows E1 to E6 come from a review of the tag drop ECO
(``doc/eco.rst``), by a reviewer who had no part in it and read only the
specification and the ECO's plan. Row E7 was found while the 64 ns bench was
written.

First round
-----------

===== ======== ============================================== ================================================ ==================================
Id    Severity Failing case                                   Fix                                              Test or run
===== ======== ============================================== ================================================ ==================================
R1    serious  With the fabric stalled, a 16-row channel      A partial row is flushed only while the          ``backpressure``, with the credit
               receiving spaced header-only packets pads      reserve covers the pad, and the pad is paid      check of every cycle
               each into its own row. The reserve pays for    from it. Freed rows refill the reserve first.
               two, and the write pointer then overruns
               unread rows while the sender holds credit.
R2    serious  A payload-only throughput figure cannot        The figure counts accepted non-idle slots,       ``workload`` (``rate_a_gbps``),
               exceed 240.9 Gb/s with 16-byte headers.        headers included. Payload rate printed beside.   ``rate_b`` (``rate_b_gbps``)
R3    serious  An 8-row region grants 56 slots, less than     The smallest region is 16 rows.                  ``regions``
               the 68 slots of the largest packet, so the
               channel hangs.
R4    serious  A fabric reset alone either doubles or loses   The port keeps framing, matcher and credit       ``fabric_reset``
               the sender's credit, and a response dropped    through a fabric reset and returns the initial
               in the reset leaves its tag at the head.       credit less what the sender still holds.
R5    serious  A port reset while the fabric holds part of    A presented row stays until taken, and the       ``port_reset``
               a packet drops ``eg_valid`` and misframes      first row of each channel after a restart
               the rest.                                      carries ``eg_restart``.
R6    serious  A ring reset moves region bases and sizes      The configuration in use is captured at a        ``ring_reset``
               under live pointers.                           queue restart and held. A ring reset clears
                                                              only ring transport, status and registers.
R7    serious  With no top register on the port clock,        The SRAM write stage is in the top on the        top placement timing in both rate
               port budgets count from the ideal edge, and    muxed port clock carried through the             modes, flat timing
               the partition's insertion consumes them.       partition's view to ``qw_clk``.
R8    minor    Partition pins all on M5 leave the west and    West and east pins on M4.                        floorplan check script
               east edges without a legal layer.
R9    minor    The clock mux's own flip-flops have no         Test muxes on both mux inputs select             scan shift simulation
               clock in scan shift.                           ``scan_clk``.
R10   minor    At 1 GHz any rise and fall mismatch shows a    The judged switch-over run uses functional       switch-over simulation
               pulse under 500 ps at every cycle.             cell models. A second run with delays reports
                                                              duty-cycle distortion.
R11   minor    A flush decided at the write stage can         The flush is decided where the fill offset is    ``flush``
               empty a packer while the aligner has already   kept, only in a cycle in which the channel
               rotated new slots to the old offset.           receives no slot.
R12   minor    Logic channels between facing SRAMs have       Taps are placed into those row segments by a     top placement, tap rule of the
               rows under 14 um, which get no taps.           script that finds them by query.                 early sign-off run
===== ======== ============================================== ================================================ ==================================

Second round
------------

===== ======== ============================================== ================================================ ==================================
Id    Severity Failing case                                   Fix                                              Test or run
===== ======== ============================================== ================================================ ==================================
S1    serious  After a port reset, words sent under the old   The port discards words until a restart word     ``port_reset``
               credit still arrive. The delimiter decodes     (``pcs_rx_restart``, all slots idle) arrives,
               payload as headers, and initial credit         and returns the initial credit only then.
               returned at once lets 160 slots into a
               128-slot region.
S2    serious  After a fabric reset alone, the tail of a      The port discards the rest of the packet open    ``fabric_reset``
               packet open at the restart is written as the   at the restart and credits its slots back, so
               first rows of the channel, so the fabric       the first slot written is a header.
               reads payload as a header.
S3    serious  A rate switch under traffic samples words      ``phy_rate_b`` may change only while the port    ``rate_switch``
               twice or loses them, and a credit pulse can    is held in reset, for at least 40 ns after the
               fall between the neighbor's clock edges.       change.
S4    serious  A ring write of a smaller region followed by   Region configuration is taken only at a port     ``regions``, ``fabric_reset``
               a fabric reset alone activates it while the    reset, and the fabric side takes the port's
               sender holds credit for the larger one.        held copy.
S5    serious  A fabric reset shorter than a port cycle       A four-phase restart handshake. Each side        ``fabric_reset`` (two-cycle pulses
               clears the read pointer without the port       holds its published pointer until the other      in rate B), message model
               knowing, which returns false credit and        side has stopped, and clears it only then.
               sends stale rows.
S6    minor    A late enable at the clock mux gate can cut    The mux gates are kit clock-gating cells. Case   sign-off slack at every corner,
               the first pulse after a switch, and case       analysis holds only the idle side's enable at    ``check-rate-switch-port-timed``
               analysis removes the gating check.             0, so each gate's setup and hold arcs are timed  at both corners
                                                              in the mode where it is live. The timed
                                                              switch-over run fails on a pulse narrower
                                                              than the steady clock's less 10 ps.
===== ======== ============================================== ================================================ ==================================

Built design
------------

===== ======== ============================================== ================================================ ==================================
Id    Severity Failing case                                   Fix                                              Test or run
===== ======== ============================================== ================================================ ==================================
B1    serious  With ``eg_ready`` low the read side holds      At most five rows are held between the memory    every run's credit check at each
               rows read ahead and frees their credit at the  read and the egress take, and a row's credit     port cycle, in both directions,
               read. With no bound written, a bench           is freed at the read and returned within six     outside a port's restart; cases
               allowance hid too much and too little credit   port cycles. A port in reset returns no          ``read_ahead_six_places``,
               until the drain.                               credit, so the bounds hold from the end of its   ``credit_return_late`` and
                                                              restart on.                                      ``bench_credit_checked_in_port_reset``
B2    serious  Test mode is not defined at the pins, so an    The specification's test section gives the       ``test_mode``; the
               SRAM read left enabled in test mode and a      clocks, the reset bypass, the memory enables     ``test_mode_*`` cases
               reset synchronizer without its bypass both     and what the egress shows in test mode.
               pass every bench run.
B3    serious  With a link round trip of 18 ns in rate B,     The link round trip is limited to 16 ns, the     ``port_reset`` and ``rate_b``
               tags sent before the neighbor sees             shortest port reset. A longer link would need    behind a 16 ns link; case
               ``nbr_credit_restart`` rise arrive after a     tags dropped while ``nbr_credit_restart`` is     ``bench_link_beyond_round_trip``
               16 ns port reset has ended. The matcher keeps  high, which the frozen RTL does not do.
               them and every later response mismatches.
B4    minor    In test mode a ring reset of three             A reset in test mode is held for at least four   ``test_mode``; case
               ``scan_clk`` edges leaves a STATUS bit set by  ``scan_clk`` edges.                              ``bench_test_ring_reset_three_edges``
               the reset itself.
B5    serious  ``fclk`` reaches its latest register 352.3 ps  After routing, the trunk and tap buffers of      flat timing with sign-off's
               after the pin at SS, over the 350 ps target.   ``fclk`` are swapped to the kit's low            parasitics, top clock check
               Six cell stages take 316.8 ps of it and the    threshold voltage, whose cells share their       (record 014)
               wires 35.5 ps, so wider wires could win        layout with the standard ones. Three stages
               little.                                        gain about 12 ps each and the wiring stays.
B6    serious  Changes to the top's clock tree before         The rows between the partitions and the SRAMs    top route, records 014 and 021,
               routing left the router with 66 to 423         were full. They grow from 4.32 to 6.48 um,       and the route of the new floorplan
               markers, all within 30 um of the west end of   taken from the port buffer band below the        with the partition of release 1.0
               the band between the partitions and the        partitions, and the ring, reset and test pins
               SRAMs. That band carries the queue pins of     move beside the egress band, so that their
               every partition, the ring node and the ring    wires no longer pass the first SRAM into those
               clock's test mux with its 19 balance buffers.  rows. The die stays as it was.
               Moving those buffers into the channel beside
               it moved the markers over partition 0.
B7    minor    The top places 69,107 cells against 30,844     Cells are counted by class from the routed       ``make area``
               synthesized, and the partition 21,919 against  layouts. Hold cells are the top's largest class
               17,002, with no account of where they went.    and sit mostly at the SRAM write pins.
B8    minor    The README picture shows only wiring, so the   The picture shows placement with the ``fclk``    ``make picture``
               partitions, the SRAM row and the clock trunk   trunk and clock tree above it, and the routed
               cannot be told apart.                          partition has its own.
B9    minor    ``phy_rate_b`` changed while ``test_mode`` is  ``phy_rate_b`` must not change in test mode, and ``check-mux-after-shift-port`` and
               high, or a scan shift, leaves the clock mux's  after a shift each port reset is held 40 ns with ``check-mux-after-shift-top``,
               flip-flops in a state that only the port       both port clocks running, as in a rate switch.   random shifts at both rates, case
               clocks clear, so a port reset released at once                                                  ``clock_mux_enable_a_holds``. No
               can start on the old clock.                                                                     run changes the rate in test mode
                                                                                                               (open).
B10   minor    The top's channels, pin sides and macro        ``make check-floorplan-top`` judges them on the  top floorplan check and its three
               placement were printed by the flow but judged  routed top.                                      failing cases (record 020)
               by no check.
B11   serious  A ring reset that starts 2 to 10 ns before a   The ring node lowers the stable level at the     ``ring_reset``: port 0 reset
               port reset loads the region reset values and   first edge of its reset and loads the reset      inside a ring reset at five
               clears the valid flag at the rclk edge at      values one rclk cycle later. The port's restart  offsets, initial credit and STATUS
               which the stable level falls, so the port      waits while the node is in reset.                checked
               still sees that level high and takes the flag
               at 0 (STATUS 0x20, old split kept) or, with
               unequal delays, a mix of old and new bits that
               overlaps two channels.
B12   minor    A bad type and then an orphan response eight   Waiting events and the hold-off follow the ring  ``matcher``: the pair on port 1,
               port cycles before a port reset leave the      reset, as the toggles do, so a port reset clears then a port reset, STATUS read
               orphan waiting out the status hold-off, and    only their sources.
               the reset clears it, so STATUS reads 0x08 for
               0x0a.
B13   serious  A port reset moves the error counts' Gray code The Gray copy steps down to zero one count a     ``tb/check_gray_step.sv`` bound
               from 0xac to 0x00 in one step, so the ring     port cycle. It clears at once only where B14     into every count in every run;
               node can take a mix of bits, such as 0x80, and allows it.                                       ``matcher`` reads a count on its
               read 255, a count that never existed.                                                           way down
B14   serious  The one-step clear can land within 0.9 ns of   The node raises a count request at a ring reset  ``count_clear`` in the partition's
               the ring node's first edge out of a ring       and lowers it only on the port's fresh answer;   bench, with the crossing model
               reset, whose sample a read with its header at  the port clears at once only while it sees the   ``tb/check_count_crossing.sv``
               that edge returns: 255 for 200. The clear      request, and reads take counts held from before  (255 read before the mend); case
               also came up to three port cycles after the    the request until the answer has been seen low.  ``count_read_unheld``
               node had left its reset.
===== ======== ============================================== ================================================ ==================================

Tag drop ECO
------------

===== ======== ============================================== ================================================ ==================================
Id    Severity Failing case                                   Fix                                              Test or run
===== ======== ============================================== ================================================ ==================================
E1    serious  The neighbor discards read A's tag at a        Once the neighbor has seen the rise it sends no  ``port_reset`` behind a 64 ns link
               restart, enters the same tag value for a new   response to a read whose tag it entered before.  in the bench, matches checked
               read after the fall, then forwards A's late    The timing rule for responses holds for tags     at the pins
               response. It retires the new read's entry and  entered after the last restart ended.
               the new read's own response mismatches. The
               response timing rule also promised the
               dropped tag a place in the table.
E2    minor    A tag arrives one cycle after ``rst_port_n``   The rule covers every cycle from the first one   ``port_reset`` in the bench
               falls, before ``nbr_credit_restart`` rises.    with ``rst_port_n`` low until                    (tags up to the neighbor's view
               The pin rule said it is entered, but the port  ``nbr_credit_restart`` is low again.             of the rise)
               drops it or clears it with the reset.
E3    serious  Reset spacing counted from the assertion       ``rst_port_n`` may be asserted at any time and   message model (reset pin apart from
               forbids any reset while a restart is pending,  is released no earlier than one link round       the port's reset, release rule,
               so a partner that sends no restart word can    trip after the last fall of                      mutations ``restart-spacing`` and
               neither be reset nor switched. A reset         ``nbr_credit_restart``, a fall just after the    ``spacing-when-high``)
               asserted one cycle before a restart word       assertion included.
               arrives lets that word end the old restart,
               and a tag entered during the short fall is
               kept after the next restart ends early.
E4    minor    Credit returned one cycle before the rise      The neighbor sees all ``nbr_`` outputs of a      credit checks of ``port_reset`` in
               reaches the neighbor after it has seen the     port in pin order.                               the bench, whose neighbor sees
               rise and zeroed its credit. It then holds 8                                                     every output with one delay
               slots more than the port counts.
E5    minor    A fabric reset during a port restart lets the  A port restart takes precedence. The count is    message model (both resets at
               queue run before ``nbr_credit_restart``        zero while the output is high, discarded slots   once); the RTL already behaves so
               falls. The fabric reset rule would return      are not counted, and the initial credit is
               credit then, the port reset rule not before    returned after the fall.
               the fall.
E6    minor    Release 1.1 was said to hold for a 16 ns       The interface gives the round trip for which     case ``bench_link_beyond_round_trip``
               round trip. With a 16 ns reset, the rise four  release 1.1 holds, less than 14 ns in rate A     (16 ns in rate B fails on the
               cycles late and a 16 ns link in rate B, a tag  and 12 ns in rate B.                             release)
               entered before the neighbor saw the rise
               arrives after the reset ended.
E7    minor    A neighbor may send a word with                The neighbor sends restart words only while it   bench: the neighbor sends idle
               ``pcs_rx_restart`` high outside a restart,     sees ``nbr_credit_restart`` high. The port still restart words only on runs with an
               which the port takes as idle. On a 64 ns link  takes one at any other time as idle.             undelayed link
               one sent just before a short port reset
               arrives after the reset and ends the restart
               early.
===== ======== ============================================== ================================================ ==================================

Top hold repair
---------------

The area recovery of release 1.3 changed the top's clock plan and its hold
strategy. A reviewer who had no part in it worked a rate switch with the SRAM
write clocks, scan shift at SS and FF, the fast corner with the SRAM's
typical-only view and the worst write path in rate A at SS. The rate switch
held (the port is in reset while the clocks change, and the write stage and the
SRAMs share ``qw_clk``), and so did the write path's setup (about 640 ps in
rate A at SS).

===== ======== ============================================== ================================================ ==================================
Id    Severity Failing case                                   Fix                                              Test or run
===== ======== ============================================== ================================================ ==================================
H1    serious  A draft dropped the hold check on the D pins   The exception is taken out. The shift            route of record 025, sign-off of
               of the 216 synchronizer first stages in scan   constraints keep the hold check on every D pin,  the top in ``scan_shift`` at SS
               shift. In a capture cycle (``test_mode`` high, which stands in for capture, and hold repair     and FF
               ``scan_en`` low) the write stage launches      pads those pins again.
               about 200 ps ahead of the fabric's flip-flops,
               so a changed write pointer bit reaches its
               first stage 110 to 130 ps before the same edge
               captures it.
H2    serious  The plan said the SRAM write clocks lead the   The plan gives the arrivals as measured and the  ``make hold-causes-top`` (record
               write stage by one buffer. The write-data      delay that remains at the write-data pins. A     025), open item ``top_hold_cells``
               registers hang off clock gates, as deep as the tree that narrows the write stage's spread is
               SRAM clock's buffer and net, and at FF the     left for a later release.
               worst one launches 16 ps before its SRAM
               clock, so 2,039 of 2,048 write-data pins still
               need delay.
H3    minor    The hold margin of 15 ps was called the        The margin is 16 ps. Ends at SRAM pins are       ``make hold-gap-top`` on the
               largest error measured, but the worst end in   marked as estimates.                             routed top of record 025
               scan shift was 15.5 ps optimistic. The SRAM's
               hold time gets no derate.
H4    minor    The plan still said that the top's hold cells  Both statements name the release they describe.  ``make area`` (record 025)
               are buffers because the don't-use list bars
               every ``xp`` cell, and that every tied pin has
               its own tie cell.
===== ======== ============================================== ================================================ ==================================
