Checks added after release 1.0
==============================

The commits after release 1.0 change no RTL, constraint or layout script.
They add bench stimulus for mutants that had survived, a check of the top's
floorplan, two rules of the specification for test mode and a check of the
clock mux after a scan shift. Each was run on
the release layouts, and a clean ``make signoff`` of the new head followed.

Mutants
-------

The partition's mutation check had five survivors in the release run. Two
now fail the benches:

======================================= ====================================== =================================================
Mutant                                  New stimulus                           Failure on its patch
======================================= ====================================== =================================================
``has_two`` true with one tag waiting   top ``matcher``: a word of two         STATUS of port 0 reads ``40 04 01``, expected
(``matcher_has_two_one_entry``)         responses with one tag outstanding     ``40 04 03`` (orphan bit missing)
overlap of channels 1 and 2 not flagged top ``regions``: a second round of     top: initial credit ``248 248 248``, expected
(``ring_region_overlap_1_2``)           invalid splits, one fault each;        ``504 248 248``; partition: ``q_region[2]`` is 11,
                                        partition ``restart``: that overlap    expected 19
                                        alone
======================================= ====================================== =================================================

The other three cannot change what the pins or ring registers show, for the
reasons given in the README. The sign-off command's own runs on the release
layouts, with the new benches (``signoff run --only
lock,design,bench,coverage,mutants,gatesim``, each with its own ``--out``):

========== ========= ========= ========= ========================== =========================
Level      Bench     Coverage  Gate sims Mutants, all               Mutants, control
========== ========= ========= ========= ========================== =========================
partition  18 of 18  100/100%  24 of 24  27 of 30 (90%), as before  20 of 20 (was 18 of 20)
top        33 of 33  100/100%  24 of 24  29 of 30, as before        19 of 20, as before
========== ========= ========= ========= ========================== =========================

The first form of the new top ``regions`` round made the mutation check fail
with no mutant on. Its faulty splits included overlaps with a 64-row region
at row 64 (register value 0x12), which the netlist that the check simulates
does not flag: there the region's row mask is taken by a part-select that
reaches past its 4-bit source. Taken out alone, that logic differs from the
RTL in 358 of the 32,768 settings of the three registers, each with such a
region, while Yosys's own evaluation of it and its synthesized gates agree
with the RTL. The round now avoids those overlaps.

Top floorplan
-------------

``make check-floorplan-top`` reads the routed top's DEF with the kit's LEFs
and the flow's settings, and judges the outline, the partitions' order,
orientation and channels, the SRAM row and its facing pairs, every pin's
edge, layer and track, ``fclk`` at the middle of the north edge, the routing
layers and the top's wiring over the partitions. On the release layout::

  outline 398.736 x 191.970 um, 2.08:1 (limit 1.80 to 2.20:1)
  channel u_port0 to u_port1: 6.042 um (limit 10 um, flow 6 um)
  SRAM logic channels 6.984 to 6.984 um, facing pairs MY R0
  pins by edge: north 2089, south 2464, west 42, east 0 (limit 0 east)
  fclk at x 199.356 um on the north edge, -0.012 um from the middle (limit 0.048 um)
  routing layers M1 M2 M3 M4 M5 M6 M7 (limit M1 to M7)
  top shapes on M5 or below over the partitions, off their pins: 0 (limit 0)
  PASS: top floorplan, 45 figures

"About 2:1" is judged as within 10% of 2:1. Three edited copies of that DEF
fail it (``make case-floorplan-top``): partition 3 moved 4.5 um east
(``FAULT channel u_port2 to u_port3 is 10.542 um, limit 10 um``), port 2's
west SRAM unmirrored, and ``eg_data[300]`` moved to the south edge.

Test mode
---------

The specification now bars a change of ``phy_rate_b`` while ``test_mode``
is high, and asks for the 40 ns port reset of a rate switch after the chains
were shifted, because a shift loads the clock mux's flip-flops. No run
shifts the chains before a port reset.

Clock mux after a scan shift
----------------------------

``make check-mux-after-shift-port`` and ``check-mux-after-shift-top`` shift
random data through every chain of the routed netlists, which loads the
clock mux's flip-flops, leave test mode, hold a 40 ns port reset with both
port clocks running and judge the mux output and ``qw_clk`` for 200 ns after
the release, with cell models without delays. They were run on the routed
netlists of 8e5771a (the release's layouts) after the clean run below, and
are not part of it::

  partition: ports judged: 40 in 40 runs, failed 0 (20 distinct mux states at each rate)
  top:       ports judged: 160 in 20 runs, failed 0 (79 and 76 distinct mux states)
  latest settling: outputs last differ from the selected pin 31.9 ns (partition)
                   and 32.1 ns (top) before the release
  narrowest pulse during the reset, not judged: 77.0 ps (partition), 10.0 ps (top)

With side A's gate enable made to keep its shifted value
(``clock_mux_enable_a_holds``), 24 of 40 partition runs and 7 of 16 top ports
fail, each a run whose shifted enable disagrees with the rate.

Clean run of the head
---------------------

``make signoff`` (with ``--record``) in a fresh clone of 8e5771a, which holds
all of the above, with ``build/`` empty and an empty HOME, gave SIGNOFF PASS
at both levels (partition 27 checks, top 29) and every project check passed,
the top floorplan check among them, in 1 hour 32 minutes. The top's routing
equals the release's byte for byte, and every recorded figure is unchanged.
The partition's control mutants rose to 20 of 20 (100%). CI (``.ci/run``)
passed on the same commit with an empty HOME in 476 s.

========================= ==================== ====================
Figure                    Release 1.0          8e5771a
========================= ==================== ====================
setup, SS, top            +16.4 ps             +16.4 ps
hold, FF, top             +9.4 ps (scan)       +9.4 ps (scan)
mutants, partition        90% / 90%            90% / 100%
mutants, top              96.7% / 95%          96.7% / 95%
flat timing               +26.5 / +11.3 / +5.1 +26.5 / +11.3 / +5.1
top floorplan check       not in the run       PASS, 45 figures
========================= ==================== ====================
