Rate switch-over on the routed top
==================================

The switch-over simulation was run on the routed top of record 014, which is
the top of record 013 with its 11 ``fclk`` trunk and tap buffers swapped to the
low threshold voltage after routing, with the partition of record 012 in all
eight places. Every port switches 50 times to rate B and 50 times back, each
switch inside a port reset of at least 40 ns, with ``pclk_b`` lagging
``pclk_a`` by its own phase on each port (17 ps on port 0 to 1,984 ps on port
7). The same netlists were run three times:

=========================================== ================================ =====================================
Target                                      Delays                           A pulse fails when it is narrower than
=========================================== ================================ =====================================
``make check-rate-switch-top``              none, functional cell models     500 ps
``make check-rate-switch-top-timed`` (SS)   top and partitions, SS           the steady clock's narrowest pulse at
                                                                             the same output, less 10 ps
``make check-rate-switch-top-timed`` (FF)   top and partitions, FF           the same
=========================================== ================================ =====================================

A pulse that ends within 100 ns after a rate change counts as a pulse around
the switch. The steady figure is the narrowest pulse of either rate at the same
output away from any switch. The timed runs also fail on a setup or hold miss
anywhere in the clock mux other than at a synchronizer's first stage.

Delays of the top
-----------------

The top's SDF is written from its routed database and the flow's extraction
(``final.spef``) with the ``rate_a`` constraints and the partition's LEF and
Liberty of the same corner, one corner a session (``scripts/write_sdf.tcl``).
Each partition takes the partition's own SDF, written as for
``make check-rate-switch-port-timed``, and the top's file goes last.

A first trial showed 7,264 of the top's wires unresolved, because the
simulator takes no wire delay at a pin of a module instance.
``scripts/top_sdf.py`` therefore drops the partition and SRAM cells from the
top's file and adds each of its 2,592 wires into a partition pin to the
partition's own wire from that pin. For example, the top's wire to
``u_port0/pclk_a`` (7.19 ps rising, 6.76 ps falling at SS) comes before the
partition's 5.74 and 5.40 ps to its root buffer. The 4,672 wires into SRAM
pins are left out, since the SRAM model has no delays. All 67,037 cells,
287,314 cell delays (288,272 at FF) and 140,808 wires of the top, and all
21,906 cells of each partition, were annotated at both corners. The
constraints hold ``test_mode``, ``scan_en`` and ``scan_clk`` low, as the
testbench does, so 2,733 arcs of the top are written as zero. Every one of them
starts at a pin that the timer finds constant under those constraints.

Results
-------

Narrowest high and low pulse in ps at the mux output
(``u_clock_mux.u_test_out.u_cell/Y`` in each partition), around a switch and
in the steady clock at the same output. Switches are given to rate B plus
back to rate A.

==== ========= ============= ============= ============= ============= =============
Port Switches  Functional    SS, switch    SS, steady    FF, switch    FF, steady
==== ========= ============= ============= ============= ============= =============
0    50 + 50   500.0 / 500.0 508.5 / 491.5 508.5 / 491.5 500.0 / 500.0 500.0 / 500.0
1    50 + 50   500.0 / 500.0 508.5 / 491.5 508.5 / 491.5 500.0 / 500.0 500.0 / 500.0
2    50 + 50   500.0 / 500.0 508.5 / 491.5 508.5 / 491.5 500.0 / 500.0 500.0 / 500.0
3    50 + 50   500.0 / 500.0 508.5 / 491.5 508.5 / 491.5 500.0 / 500.0 500.0 / 500.0
4    50 + 50   500.0 / 500.0 508.5 / 491.5 508.5 / 491.5 500.0 / 500.0 500.0 / 500.0
5    50 + 50   500.0 / 500.0 508.5 / 491.5 508.5 / 491.5 500.0 / 500.0 500.0 / 500.0
6    50 + 50   500.0 / 500.0 508.5 / 491.5 508.5 / 491.5 500.0 / 500.0 500.0 / 500.0
7    50 + 50   500.0 / 500.0 508.5 / 491.5 508.5 / 491.5 500.0 / 500.0 500.0 / 500.0
==== ========= ============= ============= ============= ============= =============

The same at the partition's ``qw_clk`` pin, after the buffer that forwards the
port clock to the SRAM write clocks:

==== ========= ============= ============= ============= ============= =============
Port Switches  Functional    SS, switch    SS, steady    FF, switch    FF, steady
==== ========= ============= ============= ============= ============= =============
0    50 + 50   500.0 / 500.0 506.2 / 493.8 506.2 / 493.8 499.8 / 500.2 499.8 / 500.2
1    50 + 50   500.0 / 500.0 506.2 / 493.8 506.2 / 493.8 499.8 / 500.2 499.8 / 500.2
2    50 + 50   500.0 / 500.0 506.2 / 493.8 506.2 / 493.8 499.8 / 500.2 499.8 / 500.2
3    50 + 50   500.0 / 500.0 506.2 / 493.8 506.2 / 493.8 499.8 / 500.2 499.8 / 500.2
4    50 + 50   500.0 / 500.0 506.2 / 493.8 506.2 / 493.8 499.8 / 500.2 499.8 / 500.2
5    50 + 50   500.0 / 500.0 506.2 / 493.8 506.2 / 493.8 499.8 / 500.2 499.8 / 500.2
6    50 + 50   500.0 / 500.0 506.2 / 493.8 506.2 / 493.8 499.8 / 500.2 499.8 / 500.2
7    50 + 50   500.0 / 500.0 506.2 / 493.8 506.2 / 493.8 499.8 / 500.2 499.8 / 500.2
==== ========= ============= ============= ============= ============= =============

All three runs pass. With functional models every pulse at both outputs of
every port is 500.0 ps or more. With delays, the narrowest pulse around a
switch equals the steady clock's own narrowest pulse at the same output on
every port at both corners, to 0.1 ps, so no switch made a pulse narrower
than the clock already has. The pulses around a switch include the first
steady pulses of the new clock, so their narrowest can equal the steady one
but never be wider. The limits of the timed runs at the mux output were
498.5 / 481.5 ps at SS and 490.0 / 490.0 ps at FF. The ports give the same
figures because each holds the same partition layout and the top's clock
wires differ by less than 0.1 ps in their rise and fall difference. The
timed lines of the SS run::

  narrowest high pulse: 506.2 ps (port 0 qw_clk steady_a at 8193.254 ns)
  narrowest low pulse: 491.5 ps (port 0 port_clk steady_a at 16752.670 ns)
  setup and hold checks while judged: 307 violations, 63 in the clock mux, 63 of them at synchronizer first stages
  PASS

Every setup or hold miss of the timed runs (307 at SS, 225 at FF) is at the
first stage of a synchronizer, which takes an asynchronous input: the mux's
rate select, the port reset synchronizers, the partitions' fabric handshake
synchronizers, the top queues' pointer and port-state synchronizers and the
ring node's queue-run synchronizer.

Steady duty-cycle distortion
----------------------------

With delays at SS the mux output is not a 50% clock even away from any switch.
It is high for 508.5 ps and low for 491.5 ps in rate A (50.85%), and 1,008.4
and 991.6 ps in rate B, on every port. At ``qw_clk`` it is 506.2 and 493.8 ps.
At FF the distortion is at most 0.3 ps at both outputs. So with delays at SS the
steady mux output has low pulses 8.5 ps shorter than 500 ps, which a switch
does not shorten further. No limit of the specification covers the duty cycle
of a steady clock.

The partition alone (``make check-rate-switch-port-timed``, the same layout)
gives 508.9 and 491.1 ps at the mux output and 506.6 and 493.3 ps at
``qw_clk`` at SS. The top's wire to each ``pclk_a`` pin rises 0.4 ps later
than it falls, which takes that much off the high pulse. Record 012 and the
README give 506.6 ps high and 491.1 ps low as FF figures. They are the SS
run's narrowest pulses, the high one at ``qw_clk`` and the low one at the mux
output. At FF the partition's narrowest pulses are 499.9 ps.

Cause
-----

An OpenSTA session on the partition's netlist with sign-off's parasitics
(``make clock-mux-delays``) reads the rise and fall delay of each stage from
``pclk_a`` through gate A to the mux output and on to ``qw_clk``. Sign-off's
SS, TT and FF parasitics are one extraction, so the corners differ in their
libraries alone. Each cell is read on the arc that its held inputs select, as
the simulator does: the test muxes with their select and ``scan_clk`` low, and
the gate with its enable high. A high pulse leaves the mux 500 ps wide plus
the path's fall delay less its rise delay.

============================================ =========== ======= ======= ========= ======= ======= =========
Stage                                        Cell        SS rise SS fall SS f - r  FF rise FF fall FF f - r
============================================ =========== ======= ======= ========= ======= ======= =========
wire from ``pclk_a``                         -           5.69    5.36    -0.34     3.06    2.97    -0.10
root buffer ``clkbuf_0_pclk_a``              BUFx12f     23.08   25.97   +2.90     11.77   12.28   +0.52
input test mux ``u_test_a``                  AO22x2      40.47   40.10   -0.37     20.56   19.18   -1.38
gate ``u_gate_a``                            ICGx1       26.94   26.28   -0.66     12.24   12.50   +0.25
``u_or``                                     OR2x2       27.68   34.49   +6.81     13.96   15.75   +1.80
output test mux ``u_test_out``               AO22x2      36.70   37.52   +0.82     18.84   17.88   -0.97
mux output, with the wires between cells     -           161.31  170.48  +9.17     81.29   81.42   +0.13
``forwarded_clock_buffer``                   BUFx6f      36.26   35.72   -0.54     15.33   15.63   +0.30
wire to the ``qw_clk`` pin                   -           42.64   41.22   -1.43     38.70   38.25   -0.45
``qw_clk``                                   -           240.34  247.54  +7.21     135.47  135.45  -0.02
============================================ =========== ======= ======= ========= ======= ======= =========

Delays are in ps. Most of the distortion comes from the OR2x2 that joins the
two gated clocks, whose output falls 6.8 ps slower than it rises at SS. The
root buffer of ``pclk_a`` adds 2.9 ps. The output test mux adds only 0.8 ps
in the state that the testbench holds. The timer's ordinary report takes each
AO22x2 on its slowest arc, which is that of a select held high, and would put
much of the distortion on the test muxes. That arc never switches in a rate
mode. At FF the OR2x2 and the root buffer still widen the high pulse by
2.3 ps, and the two test muxes narrow it by 2.4 ps. Side B gives +9.05 ps at
SS. The timer's sums are 0.3 ps (mux output) and 0.6 ps (``qw_clk``) above the
partition's simulation, which uses the flow's extraction instead of
sign-off's.

Experiment with other cells
---------------------------

Trial cells were put in place with ``replace_cell`` in the same timer session,
one trial at a time, on side A. No RTL and no layout was changed. The table
gives the fall delay less the rise delay to each output in ps.

============================================== ============ ======== ======== ======== ========
Trial                                          Size         SS, mux  SS,      FF, mux  FF,
                                                            output   qw_clk   output   qw_clk
============================================== ============ ======== ======== ======== ========
as laid out                                    -            +9.17    +7.21    +0.13    -0.02
output test mux AO22x1                         narrower     +7.49    +4.51    -0.14    -0.21
output test mux AO22x2, low threshold voltage  same         +8.72    +7.12    +0.05    +0.03
buffer after it BUFx4f                         narrower     +9.27    +4.67    +0.16    -0.34
buffer after it BUFx12f                        wider        +8.55    +8.22    -0.05    +0.13
buffer after it BUFx6f, low threshold voltage  same         +9.16    +8.07    +0.13    +0.12
OR2x4                                          wider        +15.98   +14.01   +2.00    +1.85
OR2x2, low threshold voltage                   same         +5.54    +3.58    -0.83    -0.97
root buffer BUFx12f, low threshold voltage     same         +8.41    +6.44    +0.04    -0.10
OR2x2 low threshold voltage and AO22x1         narrower     +3.84    +0.86    -1.09    -1.16
============================================== ============ ======== ======== ======== ========

At the mux output itself, the AO22x1 output test mux takes 1.7 ps off at SS.
The buffer after it drives only ``qw_clk``, so a BUFx4f there takes 2.5 ps
off at ``qw_clk`` and leaves the mux output as it is. The largest
single gain is the OR2x2 in the low threshold voltage, which leaves 5.5 ps at
SS and -0.8 ps at FF. With the AO22x1 as well it leaves 3.8 ps at SS and
-1.1 ps at FF, and the rising edge arrives as early as it does now (161.4 ps
against 161.3 ps at SS).

Two trials were also simulated on a copy of the partition's netlist with the
cell changed. An OpenSTA session on the copy wrote its SDF with the flow's
extraction and the partition's merged constraints, as ``write_sdf.tcl`` does,
and ``scripts/check_rate_switch.py`` ran port 0 with five switches each way.
The unchanged netlist through the same session gives the partition's own
figures within 0.1 ps. High / low pulses in ps:

========================= ============= ============= ============= =============
Netlist                   SS, mux       SS, qw_clk    FF, mux       FF, qw_clk
                          output                      output
========================= ============= ============= ============= =============
as laid out               508.9 / 491.1 506.7 / 493.3 500.1 / 499.9 499.9 / 500.1
OR2x2, low threshold      505.3 / 494.7 503.1 / 496.9 499.1 / 500.8 499.0 / 501.0
voltage
output test mux AO22x1    507.2 / 492.8 503.9 / 496.1 499.8 / 500.2 499.7 / 500.2
========================= ============= ============= ============= =============

Both passed, with no switch pulse narrower than the steady ones.

The OR2x2 in the low threshold voltage has the size and pins of the standard
cell, so it could be swapped on the routed partition with no wire moved, as
the ``fclk`` buffers of record 014 were at the top. The partition would then
need its extraction, timing views and sign-off again, and the top its timing
and sign-off with the new views, because the port clock would arrive about
6 ps earlier at SS. The wrapper ``lrx_clock_or`` names the standard cell, so
either the RTL changes and the partition is built again, or the swap stays an
ECO script on the routed database with a sign-off configuration of its own.
The AO22x1 is narrower than the AO22x2 and has its pins elsewhere, so its nets
would be routed again, and ``lrx_clock_select`` serves all three test muxes,
so the output mux would need a wrapper of its own. The layouts are closed and
the specification sets no limit on a steady clock's duty cycle, so neither
change was made.

Failing input
-------------

``make check-cases`` now also runs the timed top at FF with
``tests/cases/clock_mux_a_opens_early.edits``, which ties the D input of the
first synchronizer stage that carries gate B's enable to side A. Side A then
never waits for side B to stop. With five switches each way the check fails
on the overlap of the two gates on all eight ports, and on four ports on
switch pulses narrower than the limit while the steady pulses stay at
500 ps::

  fault: port 1: port_clk: switch low pulse of 202.5 ps at 1096.585 ns, limit 490.0 ps
  fault: port 4: port_clk: switch low pulse of 140.1 ps at 510.226 ns, limit 490.0 ps
  fault: port 5: port_clk: switch low pulse of 78.5 ps at 515.586 ns, limit 490.0 ps
  FAIL: port 0: both gates open together 10 times, first at 463.552 ns (and 15 more)

The partition's case ``clock_mux_gates_open.edits`` (both gates held open) was
also run on the timed top and fails, but on the overlap of the gates alone.
Its steady pulses are as distorted as those around a switch, so a comparison
with the steady clock cannot catch it. The overlap check covers that case.

Run times
---------

On this machine, with the simulator on one thread:

===================================================== ==========
Step                                                  Time
===================================================== ==========
partition SDF, one corner                             4 s
top SDF with its partition wires, one corner          18 to 22 s
first measurement, two switches each way at SS        15 s
``make check-rate-switch-top``                        37 s
``make check-rate-switch-top-timed``, both corners    73 s
``make case-rate-switch-top-timed``                   17 s
``make clock-mux-delays``, both corners               85 s
===================================================== ==========

Not checked
-----------

* The top's write clock from ``qw_clk`` to the SRAM ``wclk`` pins is not
  judged, and the 4,672 wires into SRAM pins carry no delay.
* Each partition wire from a pin was computed with a BUFx4 driving the pin.
  At the top the top's wire comes before it, so the two make up one net only
  approximately.
* The simulator takes the maximum of each delay in the SDF files, as the
  partition's timed runs do. The top's file is written in the ``rate_a`` mode
  alone.
* No judged figure rests on the SRAM's typical-only view. The SRAM cells are
  left out of the timed runs.
* The experiment's figures come from the kit's cell views through the timer
  and the simulator. No layout with a swapped cell was built or signed off.
