Clean sign-off
==============

``make signoff`` was run in a fresh clone of commit e610c39 with an empty
``build/`` and an empty HOME. It built both levels from RTL to GDS, ran the
sign-off command with ``--record`` on each, the project's own checks, flat
timing and the hand-off views. Both levels gave SIGNOFF PASS, with
``signoff/pending`` empty. The run took 2 hours 2 minutes in all: the partition's flow
4 minutes, its sign-off 1,255 s while the top was laid out (10 minutes, its
route reproducing record 014's wiring exactly), the top's sign-off 4,266 s,
then flat timing and the views.

Two earlier clean runs were stopped. On commit e1e55ae the partition's gate
simulation failed ``port_reset`` from all-ones start values, 1 slot of
credit short on channel 2 (``gatesim``, 22 of 24). The bench was at fault:
its new credit check went on through a port reset, where the port rightly
returns no credit, and start values of 1 shifted the bench's stimulus by a
cycle at time 0, which is how that seed reached the window. The bench now
starts its clocks and inputs at defined values and checks the credit bounds
from the end of each restart, and a case shows the old check failing on a
port reset under a full-rate take (``bench_credit_checked_in_port_reset``).
The run before that, on bd6ceb3, was stopped to empty the open list.

Partition
---------

::

  PASS  placement    4 of 4 items passed, 22 s
  PASS  equiv        5 of 5 items passed, 138 s
  PASS  crossings    13 of 13 items passed, 570 s
  PASS  bench        18 of 18 items passed, 586 s
  PASS  slack        45 of 45 items passed, 657 s
  PASS  coverage     3 of 3 items passed, 661 s
  PASS  ir           2 of 2 items passed, 824 s
  PASS  gatesim      24 of 24 items passed, 837 s
  PASS  drc          3 of 3 items passed, 837 s
  PASS  mutants      2 of 2 items passed, 1119 s
  PASS  clocks       21 of 21 items passed, 1254 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS lrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

::

  PASS  crossings    11 of 11 items passed, 231 s
  PASS  bench        33 of 33 items passed, 417 s
  PASS  equiv        6 of 6 items passed, 428 s
  PASS  slack        54 of 54 items passed, 470 s
  PASS  coverage     3 of 3 items passed, 511 s
  PASS  lvs          7 of 7 items passed, 699 s
  PASS  gatesim      24 of 24 items passed, 1036 s
  PASS  ir           2 of 2 items passed, 1056 s
  PASS  mutants      2 of 2 items passed, 2253 s
  PASS  drc          3 of 3 items passed, 2281 s
  PASS  clocks       21 of 21 items passed, 4227 s
  PASS  sdc          50 of 50 items passed, 4257 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS alewife_lrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths
-----------

Setup at SS and hold at FF in each mode, from the sign-off reports:

=========== ========== ====== ========= ==============================================================
Level       Mode       Check  Slack     Path
=========== ========== ====== ========= ==============================================================
partition   rate_a     setup  +123.3 ps ``u_delimiter.slot_store[2]`` to ``u_header_decode.refund_count[3]``
partition   rate_a     hold   +11.5 ps  ``u_packer0.partial[57]`` to ``u_packer2.partial[134]``
partition   rate_b     setup  +189.6 ps ``u_reset_ring.stage2`` to ``scan_out[7]`` (bounded at 450 ps)
partition   rate_b     hold   +11.5 ps  ``u_packer0.partial[57]`` to ``u_packer2.partial[134]``
partition   scan_shift setup  +4,858 ps ``rst_port_n`` to ``u_queue_write.q_wptr_gray[5]``
partition   scan_shift hold   +11.5 ps  ``u_packer0.partial[57]`` to ``u_packer2.partial[134]``
top         rate_a     setup  +16.4 ps  ``u_port0`` (``q_region[11]``) to ``u_queue0.u_read.region[11]``,
                                        bounded at 900 ps
top         rate_a     hold   +11.3 ps  ``u_queue3.u_read.eg_data[79]`` to ``eg_data[31]``
top         rate_b     setup  +17.5 ps  ``u_port0`` (``q_region[11]``) to ``u_queue0.u_read.region[11]``
top         rate_b     hold   +11.3 ps  ``u_queue3.u_read.eg_data[79]`` to ``eg_data[31]``
top         scan_shift setup  +4,521 ps ``rst_fab_n`` to ``u_queue7.u_read.eg_valid``
top         scan_shift hold   +9.4 ps   ``u_queue1.u_read.capture_data[85]`` to
                                        ``u_queue1.u_write_stage.wdata[244]``
=========== ========== ====== ========= ==============================================================

The top's worst setup path is the static region configuration from a
partition to the fabric side, a crossing bounded at 900 ps without clock
latency. Its worst hold path in ``scan_shift`` moved from the partition's
edge (+3.7 ps in record 013) to a chain inside the top, since the swap of
record 014 clocks the top's ``fclk`` registers earlier in shift too.

Figures
-------

========================== ================ ============== ===================
Figure                     Partition        Top            Source
========================== ================ ============== ===================
setup, SS, rate_a / rate_b +123.3 / +189.6  +16.4 / +17.5  sign-off
hold, FF, rate modes       +11.5 ps         +11.3 ps       sign-off
hold, FF, scan_shift       +11.5 ps         +9.4 ps        sign-off
static IR drop             0.234%           1.66%          sign-off
power, rate_a, TT          9.78 mW          347.8 mW       sign-off, estimate
placed cells               21,919           69,107         sign-off
utilization                68.3%            84.9%          sign-off
die area                   5,418.9 um2      76,545.3 um2   sign-off, goals
coverage, lines / branches 100% / 100%      100% / 100%    sign-off
mutants, all / control     90% / 90%        96.7% / 95%    sign-off
port clock skew            33.7 ps          82.7 ps        clock check, flat
port clock insertion       463.9 ps         -              partition clock check
``fclk`` skew, SS          -                43.3 ps        top clock check
``fclk`` insertion, SS     -                310.8 ps       top clock check
                                            (314.5 ps)     (flat timing)
SLVT share                 0%               0%             own check
========================== ================ ============== ===================

The top's power counts 230.9 mW in the 32 SRAMs (182.9 mW from their
typical-only view and 1.5 mW each added) and 78.3 mW in the eight partitions,
so it is an estimate.

Own checks
----------

Every project check passed on this run's netlists and layouts::

  build/checks/clocks_port.txt: clock check: 0 faults
  build/checks/clocks_top.txt: 0 figures miss their targets
  build/checks/flat_timing_summary.txt: PASS
  build/checks/rate_switch_port_fast.txt: PASS
  build/checks/rate_switch_port_slow.txt: PASS
  build/checks/rate_switch_top_fast.txt: PASS
  build/checks/rate_switch_top_slow.txt: PASS
  build/checks/reset_port.txt: PASS
  build/checks/reset_top.txt: PASS
  build/checks/scan_shift_port.txt: PASS
  build/checks/scan_shift_top.txt: PASS
  build/checks/views_router.txt: PASS
  build/checks/views_sdc.txt: PASS
  build/checks/views_timing.txt: PASS
  build/checks/vt_top.txt: SLVT share 0.0% of 69107 cells, limit 28%: met

Flat timing across both levels:

=========== ====== ====== ========= ========== ====================
Mode        Corner Check  WNS       Port skew  fclk skew/insertion
=========== ====== ====== ========= ========== ====================
rate_a      SS     setup  +26.5 ps  82.7 ps    48.6 / 314.5 ps
rate_b      SS     setup  +26.5 ps  82.7 ps    48.6 / 314.5 ps
scan_shift  SS     setup  +4,511 ps -          -
rate_a      FF     hold   +11.3 ps  46.8 ps    30.5 / 186.3 ps
rate_b      FF     hold   +11.3 ps  46.8 ps    30.5 / 186.3 ps
scan_shift  FF     hold   +4.4 ps   -          -
=========== ====== ====== ========= ========== ====================

The latest ``fclk`` sink is a register in port 0's read side, at 314.5 ps
with sign-off's parasitics and 310.8 ps with the flow's extraction. The latest
SRAM read clock is at 259.9 ps in the flow's report. The timed switch-over
runs at the top found no pulse around a switch narrower than the steady
clock's own at either corner, and the floorplan check, the chain check and
``make area`` passed as well.

Not run
-------

Flat timing in this run joins the two levels' parasitics as before record
017, which leaves out the coupling capacitance at the partition's port nodes
on 2,256 output nets. Record 017 timed the same layouts with the joined
parasitics and found no worst slack moved. The views were built and checked
on this run's layouts; the partition's were handed off as its flow wrote them.
