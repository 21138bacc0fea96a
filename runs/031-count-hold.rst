Error counts held across a ring reset, both levels laid out again
=================================================================

The partition cleared the error counts' Gray code in one step at a port
reset while its synchronized copy of the ring node's registered reset was
high. That copy ran two port stages behind the node, so the clear could come
within 0.9 ns of the node's first ``rclk`` edge out of a ring reset, whose
sample a read with its header at that edge returns two edges later, and up to
three port cycles after the node had left its reset (design review row B14).

The mend (commit cc99791):

* The ring node raises ``count_request`` at a ring reset. It lowers it once
  the reset is over and the port's answer, the port's synchronized copy of
  the request returned on ``count_ack`` and sampled at least two cycles after
  the rise, is high. An answer left high by an earlier request has been seen
  low by then.
* The port clears a count's Gray code at once only at a port reset while it
  sees the request high (``u_sync_count_request``).
* From the request until the answer has been seen low again and one more
  sample is in, the node's reads take the codes it held from before the
  request. Those registers sit after the synchronizers' last stage, which the
  sign-off ``crossings`` check requires.

Test before the mend
--------------------

``tb/check_count_crossing.sv`` models the crossing: each bit of a count's
code reaches the node's first stage with its own delay within the 0.9 ns
bound, so a sample taken within 0.9 ns of a change of more than one bit takes
the mix of the old and new code that decodes farthest outside the two
counts. It is bound into ``lrx_port`` in the project's benches of both levels
(``tb/binds.f``). The partition bench's new run ``count_clear`` counts 200
mismatches (then 150 orphans), raises ``rst_ring_n`` 1.3 ns after an ``rclk``
edge E0, drops ``rst_port_n`` so that the clear falls on the port edge 0.65 ns
ahead of E3, and reads the count with headers at E3, E6, E9 and E12. The reads
must not rise above the count before the reset, nor above the read before.

On the RTL before the mend (``tools/run_bench.py --bench port --only
count_clear`` on commit 35a316e's ``rtl/`` with the new bench)::

  CROSSING ...mix_mismatch 821.701: MISMATCH_COUNT code ac to 00 within 0.9 ns
    of an rclk edge, first stage takes 80 (count 255)
  count_clear: read node 5 address 05 ... header at E3 returned 255, 200 before the reset
  BENCH FAIL: 946.700 ns: count_clear: read node 5 address 05 ... with its header
    at E3 returned 255, above 200 (the count before the reset)

After it the reads return 200, 200, 0 and 0, and 150, 150, 0 and 0, and the
run passes. Two scratch runs with the reads posted one and two ``rclk``
cycles later (headers at E4, E7, E10 and E13, and at E5, E8, E11 and E14, not
kept in the bench) returned 200 up to E7 and 0 from E8, the span that the
interface gives; they were run in rate A only. ``make bench-binds`` runs the partition's bench with the binds and
the case ``count_read_unheld`` (reads ignore the hold), which the run catches
with the same message. Without the binds the run passes before and after the
mend, since in zero-delay simulation the code is read whole; it is one of the
partition's sign-off bench runs all the same.

Two further mutations pass every run of both benches with the binds: reads
held one cycle less at the end (the hold taken before its register), and the
request lowered on any high answer without the two-cycle age. Each guards
only against a port clock that stands still after a ring reset, which no
bench run makes: with both port clocks running, the port sees the request fall
within 7 ns, before the node's next sample.

Run
---

``make signoff --record`` at commit e6d0ccd (69 minutes, both layouts from the
RTL) gave SIGNOFF PASS at both levels::

  SIGNOFF PASS lrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS alewife_lrx: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every project check result passed but ``make area``, on the channel fill::

  bar: SRAM channel fill % 85.8, at most 85
  FAIL: SRAM channel fill % 85.8 over 85
  make signoff: FAIL, 2 of its items failed or are missing

=================================== ===================== ===========================
Figure                              9fb9676 (record 029)  e6d0ccd
=================================== ===================== ===========================
partition synthesized cells         17,014                17,061
partition flip-flops                4,672                 4,694
partition placed cells              21,973                22,564
partition setup, SS                 +72.6 (A), +171.4 ps  +82.6 (A), +160.9 ps (B)
partition hold, FF                  +11.4 ps              +12.6 ps
partition power, ``rate_a``, TT     8.14 mW               8.17 mW
top setup, SS                       +6.5 ps               +18.2 ps
top hold, FF (all modes)            +12.2 ps              +12.6 ps (+13.2 in the rate
                                                          modes)
top hold, SS, ``scan_shift``        +25.0 ps              +27.0 ps
top power, ``rate_a``, TT           320.8 mW              321.2 mW
top hold and delay cells            5,514                 5,558
top placed cells                    48,824                48,999
SRAM logic channel rows filled      86.0%                 85.8%
flat timing setup / hold            +10.7 / +8.9 ps       +17.7 / +5.2 ps
port clock skew to write stage      89.2 ps               86.9 ps
``fclk`` skew / insertion, SS       48.2 / 315.7 ps       43.5 / 312.3 ps
port clock skew / latest, partition 19.1 / 466.8 ps       22.2 / 466.5 ps
=================================== ===================== ===========================

The 22 new flip-flops are the request, its age, the answer's synchronizer,
the hold and the two held codes. The partition's worst setup path is now the
orphan count's Gray register (``count_gray[7]`` to ``count_gray[5]``); the
top's is still the ``eg_ready`` input to the read side's reservation register.
Flat timing's worst hold, 5.2 ps, is in ``scan_shift`` at FF; in the rate modes
it is 7.1 ps. The partition's sign-off mutation check leaves four survivors,
the four that CI showed at record 029 (26 of 30 caught, 18 of 20 in control
logic), and the top's the three of record 029 (29 of 30, 18 of 20).

Not checked
-----------

The layouts are new, so the picture, the hand-off views and the scan chains
are this run's; ``make picture`` redrew both pictures from them. Power was
measured in ``rate_a`` only. No run stops the selected port clock.
