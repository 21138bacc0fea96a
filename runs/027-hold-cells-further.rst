Rebuild on a new machine, timing views by corner, and further hold-cell runs
============================================================================

Release 1.3's top misses two of its area targets: 9,061 hold and delay cells
against at most 8,000, and 91.8% of the SRAM logic channel rows against at
most 85% (record 025). This record rebuilds the release on a new machine,
checks that the partition's timing views hold each corner's own delays, and
follows fourteen more runs of the top at those two targets. None of them is
taken into the flow, so ``make`` still builds release 1.3.

Rebuild
-------

``make signoff`` at commit 0f93108, in a checkout whose ``build/`` was empty
on a machine with no earlier results, ran for 1 hour 49 minutes and gave
SIGNOFF PASS for ``lrx_port``, ``alewife_lrx``, ``lrx_port_eco`` and
``alewife_lrx_eco``. The project checks gave the same results as in record
026: ``make area`` fails in both builds on the two missed targets and every
other check passes. The figures equal record 026's (the top's sign-off at +15.9 ps
setup, +12.4 ps hold and 343.0 mW, the ECO top's at 322.9 mW, 9,061 hold
cells, 55,847 placed cells, flat timing +15.9 ps setup and +7.5 ps hold, port
skew 91.5 ps, ``fclk`` 52.3 / 317.2 ps at SS), so the layout steps repeat
exactly at their fixed thread counts. HOME was not emptied for this run.

Timing views by corner
----------------------

With several corners loaded in one session, a block's fast timing view can
take the slow corner's clock-to-output and so hide hold misses at the level
above. The partition's views for the top's flow are written in one session a
corner, with only that corner's libraries loaded (``view_rule`` in
``tools/tools.mk``), and so are the hand-off models (``flow/views.mk``). The
arcs show each corner's own delay, at the tables' first point:

============================================ ========= ========= =========
Arc                                          slow      typical   fast
============================================ ========= ========= =========
``lrx_port``, clock to ``q_wdata[130]``      544.6 ps  375.9 ps  280.8 ps
``alewife_lrx`` (``rate_a``), clock to       418.3 ps  299.5 ps  232.2 ps
``eg_valid[0]``
============================================ ========= ========= =========

No change was needed.

Where the hold cells sit
------------------------

The 9,061 hold cells of release 1.3 form 5,602 chains of cells in series:
3,040 of one cell, 1,889 of two, 491 of three and 182 of four to six. The
commonest are one HB1xp67 (1,625), one HB2xp67 (978), HB1xp67 with HB2xp67
(860) and HB1xp67 with HB3xp67 (431). At FF a single HB3xp67 gives about
36 ps, which covers the mean need of the SRAM write-data pins (24.6 ps with
the margin, at the clock tree stage), so many two-cell chains stand where one
cell's delay would serve.

The route stage places 3,365 of the hold cells. After the tree stage's repair,
hold at FF on global routes is +13.3 ps. The route stage's slew repair then
buffers 1,914 nets into and over the partitions and SRAMs to sharpen their
edges against coupling, which the sign-off timing does not model and no limit
asks for (3,424 buffers on 3,315 nets), and the hold repair that follows
pads the ends again (excerpts in ``tools/README.rst``, Log excerpts).

A typical write-data path at FF on the repair stage's database (port 0, SRAM 2)
shows why the SRAM pins need delay. The SRAM clock leaves its buffer beside
``qw_clk`` for pins 29 and 36 um to the east and 37 um up, while the register
that launches the data is one buffer and one clock gate deep::

  125.07  127.82 ^ u_port0/qw_clk (lrx_port)
   30.47  158.29 ^ write_clock0_west9778/Y (BUFx12f_ASAP7_75t_R)
   26.04  184.33 ^ u_queue0.u_write_stage.u_data_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_R)
   ...
  150.83  154.33 ^ u_port0/qw_clk (lrx_port)
   33.70  188.03 ^ sram_wclk0_210011/Y (BUFx12f_ASAP7_75t_R)
   48.24  236.27 ^ u_queue0.u_ram.u_sram2/wclk (fakeregfile_128x64)

The wire takes 48.2 ps at FF and 53.1 ps at SS, so the SRAM clock keeps
nearly all of its delay at the fast corner, where the SRAM's 50 ps hold
time counts most. Flat timing leaves the SRAM clocks no room to move earlier
at SS: the earliest SRAM clock pin is 90.4 ps before the partition's latest
register there, against 100 ps (31.1 ps at FF).

Runs
----

Each run changed the top's flow in a working copy of commit 0f93108 and ran
it from the stage that changed, with the partition of release 1.3. Figures
are the flow's own, from its extraction of the finished top (worst setup in
``rate_a`` at SS, worst hold at FF in ``rate_a`` and ``scan_shift``), and
``make area``. Release 1.3 is the first row. Runs f, g, j and k were judged at the
tree stage (``make hold-causes-top``, need at the SRAM write-data pins at
FF, mean and worst).

=== ================================================ ========= ========= ============= ======= ============
Run Change                                           Hold      Placed    Setup / hold  Fill    Kept
                                                     cells     cells     (ps)
=== ================================================ ========= ========= ============= ======= ============
\-  release 1.3                                      9,061     55,847    +10.6 / +14.4 91.8%   \-
                                                                         (+10.3 scan)
a   HB1xp67 left out of hold repair                  9,020     55,792    \-            92.5%   no: BUFx2
                                                                                               took its place
b   route stage without edge repair near blocks      10,630    53,862    +23.0 / +16.0 94.1%   no: its
                                                                         (global                buffers had
                                                                         routes)                served as delay
c   HB3xp67 alone for hold repair                    5,684     52,881    -0.5 / -19.0  89.9%   no: 1,087
                                                                                               ends left
                                                                                               short
d   HB2xp67 and HB3xp67, buffers barred              6,266     53,482    -5.2 / -18.7  88.6%   no: 1,073
                                                                                               ends left
                                                                                               short
e   hold cells only, buffers barred                  9,540     56,470    +17.4 / -18.7 92.7%   no
f   SRAM write clock buffer in the channel behind    \-        \-        need 40.5 /   \-      no: SRAM
    its root, BUFx4f                                                     54.4                  clock later
g   as f, BUFx6f                                     \-        \-        need 28.8 /   \-      no
                                                                         42.7
h   SRAM write clock buffer in the channel on        10,303    57,282    +8.3 / +14.2  93.2%   no
    ``qw_clk``, BUFx6f
i   as h, BUFx12f                                    10,038    56,910    +10.8 / +14.2 92.0%   no: write
                                                                         (+12.8 scan)          stage later
j   SRAM write clocks on the write stage's roots,    \-        \-        need 46.5 /   \-      no
    BUFx12f                                                              63.3
k   as j, BUFx16f                                    \-        \-        need 48.6 /   \-      no
                                                                         65.2
l   HB3xp67 pass, then a pass with HB1xp67 to        9,135     55,889    -5.2 / -18.1  93.5%   no
    HB3xp67
m   as l, route stage without edge repair near       9,172     52,388    +17.3 / +15.0 93.8%   no
    blocks                                                               (+13.8 scan)
n   HB3xp67 ahead of each inverter that drives an    8,790     55,638    +17.0 / +14.8 91.6%   no: 3%
    SRAM write-data pin (1,174 of 2,048)                                 (+8.5 scan)           fewer, scan
                                                                                               hold thinner
=== ================================================ ========= ========= ============= ======= ============

Runs a, c, d, e and l show that the hold repair takes the smallest cell it is
given and chains it. With HB1xp67 barred it took BUFx2 in its place (a).
With HB2xp67 and HB3xp67 alone it left about 1,080 ends short by up to 19 ps,
among them SRAM write-data pins driven straight by their inverter
(``u_queue7.u_ram.u_sram3/wdata_in[47]`` for one), and reported that
it had taken back the repairs of 1,131 ends because they cost setup slack
that setup repair did not win back (``tools/README.rst``, Log excerpts). The
SRAM write-data ends among them have over 600 ps of setup slack, so the
refusal does not come from their own paths. What it comes from was not
found. A second pass with the small cells allowed (l) built the chains again.

Run b cut 3,553 repair buffers and 1,985 placed cells, and the hold repair
then placed 1,569 more hold cells, 1,622 more of them on flip-flop data
inputs. The edge repair's buffers had stood on the same nets as delay.

Runs f to k move the SRAM write clock's buffer. Behind a root buffer beside
``qw_clk`` (f, g) the extra stage makes the SRAM clock later at both corners,
by 16 and 4 ps at FF. Fed straight from ``qw_clk`` (h, i) the long branches
load the partition's driver, which moves the write stage 29 to 35 ps later
at SS. The SRAM pins then need 9.0 ps on average at FF instead of 24.6, but
the write stage's data inputs and the neighbor outputs, which count from it,
need more, and the hold cells rise to 10,038. On the write stage's own roots
(j, k), the buffer at the far end of the root's wire brings the SRAM clock
27 ps after the write stage at SS.

Run n is the best count, 271 cells fewer than release 1.3, with 6.4 ps more
setup slack and 1.8 ps less hold slack in ``scan_shift`` at FF. It misses
both targets and is not taken.

Result
------

The two targets stay missed and stay in ``signoff/pending`` with release
1.3's figures. What limits them is unchanged: the write stage sits between
the partition's data and the SRAMs' 50 ps hold time, and the SRAM clock's
wire, which keeps its delay at FF, cannot be shortened without moving the
SRAM clock earlier at SS, where flat timing leaves 9.6 ps of the 100 ps skew
target. A repair step that merges a chain into one cell where that cell
meets the margin would cut the count below 8,000 (5,602 chains), but the
repair's refusal of single HB3xp67 cells in runs c and d has to be
understood first.

Not checked: none of runs a to n was signed off or routed to a sign-off
check, and their changes are not in the flow.
