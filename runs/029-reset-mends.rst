Reset mends and both levels laid out again
==========================================

Three faults of the partition at its resets were mended in the RTL
(design review rows B11 to B13), with the tag drop of releases 1.2 and 1.3
taken from its ECO patch into the RTL and the bench. Both levels were then
laid out again from the RTL, so the ECO is no longer built.

* A ring reset loaded the region reset values and cleared ``config_valid`` at
  the same ``rclk`` edge at which ``config_stable`` fell. A port restarting in
  the next two port cycles took the valid flag at 0. The ring node now lowers
  ``config_stable`` one cycle ahead.
* A port reset cleared a status event that waited out the 16-cycle hold-off.
  The waiting events now follow the ring reset, as the toggles do.
* A port reset moved the error counts' Gray code to zero in one step. The
  code now steps down one count a port cycle, and clears at once only while
  the ring node is in reset.

Each fault has a bench case that fails before its mend (``ring_reset``:
"port 0: initial credit 504 120 120 after a ring reset from 2 ns before the
port reset"; ``matcher``: "read node 0 address 04 ... returned 40 04 08,
expected 40 04 0a"; the bound Gray step check: "count_gray went from 03 to 00
in one clk cycle").

First run
---------

``make signoff`` on the new layouts failed both levels on ``goals`` and the
top on ``exceptions``::

  fail die_area_um2: 5449 (at most 5420)
  fail die_area_um2: 76833 (at most 76550)
  fail paths: 2 of 25 exceptions match no path in any mode: set_max_delay at
    constraints/alewife_lrx.sdc:205, set_false_path at constraints/alewife_lrx.sdc:206

The partition's outline was taken from its cell area at 61%, and the 12 cells
of the mends and the tag drop gate added one site and two rows. The outline
is now fixed at the release's 761 sites by 456 rows, which the cells fill to
61.2%. The scan chains stitched on the new placement no longer end on an
``rclk`` flip-flop of the partition, so the bound from ``rclk`` to ``fclk``
on the scan link out of the last partition had no path and was dropped. Had a
chain ended there, sign-off's ``constrained`` check would flag the path.

Second run
----------

``make signoff --record`` at commit 9fb9676 (57 minutes) gave SIGNOFF PASS
at both levels. Every project check passed but ``make area`` on the channel
fill, and the target exited with status 2, listing that result and the step
that held it.

=================================== ===================== ===========================
Figure                              be1a259 (record 028)  9fb9676
=================================== ===================== ===========================
partition synthesized cells         17,002                17,014
partition placed cells              21,870                21,973
partition setup, SS                 +121.8 ps             +72.6 ps (A), +171.4 ps (B)
partition hold, FF                  +13.0 ps              +11.4 ps
partition power, ``rate_a``, TT     9.77 mW               8.14 mW
top setup, SS                       +14.1 ps              +6.5 ps
top hold, FF (all modes)            +12.6 ps              +12.2 ps
top hold, SS, ``scan_shift``        +22.5 ps              +25.0 ps
top power, ``rate_a``, TT           340.9 mW              320.8 mW
top hold and delay cells            5,693                 5,514
top placed cells                    48,937                48,824
SRAM logic channel rows filled      86.8%                 86.0%
flat timing setup / hold            +14.7 / +6.9 ps       +10.7 / +8.9 ps
port clock skew to write stage      91.1 ps               89.2 ps
``fclk`` skew / insertion, SS       45.6 / 312.1 ps       48.2 / 315.7 ps
port clock skew / latest, partition 35.0 / 465.3 ps       19.1 / 466.8 ps
=================================== ===================== ===========================

The power figures fall because the bench's workload now runs behind the
64 ns link, which gives the first 2 us of activity more of the start, as the
ECO's runs did (record 023). The top's worst setup path is the ``eg_ready``
input to the read side's reservation register, at 6.5 ps against its 470 ps
budget. The partition's worst setup path is now in the header decode
(``u_delimiter.slot_channel`` to ``u_header_decode.refund_count``).

Not checked
-----------

The binds of the Gray step and the toggle spacing run only on the project's
bench, in RTL, because the sign-off command's design check refuses a bench
that reaches inside the design. The top's four-state, scan and switch-over
checks ran on the new netlists as before.
