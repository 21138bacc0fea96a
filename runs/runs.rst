Runs
====

Each row is a run that decided something. Slack is the worst at the stage
reached, in the main mode unless noted, at the slow corner for setup and the
fast corner for hold. A dash means the run did not reach or report that
figure.

=== =========================== ========= ===================== ========= ======== ============ ======== === ============
No. Run                         Level     Stage reached         WNS (ps)  TNS (ps) Hold (ps)    Overflow DRC Area
=== =========================== ========= ===================== ========= ======== ============ ======== === ============
001 trial synthesis, 32 entries partition synthesis             +1 (est.) -        -            -        -   16,534 cells
001 trial synthesis, 64 entries partition synthesis             +4 (est.) -        -            -        -   16,986 cells
002 first placement             partition detailed placement    +44.8     0        -            0        -   62.6% util.
003 CI path                     partition global placement      -         -        -            -        -   -
004 first top placement         top       placement             -1844     -31,300  -7.1         0        -   31,140 cells
004 top placement, constraints  top       placement             -68.3     -197     +8.9         0        -   -
005 measurement clock tree      top       clock tree (estimate) -15.6     -35.1    +8.9         -        -   -
008 full sign-off               partition GDS                   +112      0        +8.1         0        0   68.0% util.
009 full sign-off, recorded     partition GDS, SIGNOFF PASS     +112      0        +8.1         0        0   68.0% util.
010 first routed top            top       detailed route        +31.1     0        -124 (scan)  4        3   -
011 top sign-off, layout groups top       GDS                   +17.5     0        -215 (scan)  0        0   -
011 partition qw_clk tap moved  partition GDS                   +114.3    0        +10.6        0        1   -
012 full sign-off, recorded     partition GDS, SIGNOFF PASS     +123.3    0        +11.5        0        0   68.3% util.
013 full sign-off, recorded     top       GDS, SIGNOFF PASS     +16.4     0        +3.7 (scan)  0        0   84.9% util.
014 fclk root split in two      top       GDS (flow)            -12.9     -        -9.1 (scan)  0        0   skew 75.7 ps
014 one root to eight taps      top       detailed route        -         -        -            0        83  -
014 low-Vt trunk before route   top       detailed route        -         -        -            0        148 -
014 same, delay cells for hold  top       detailed route        -         -        -            0        66  -
014 ring balance in channel     top       detailed route        -         -        -            0        423 -
014 low-Vt trunk after route    top       GDS (flow)            +12.2     0        +12.4        0        0   84.9% util.
018 clean make signoff          partition GDS, SIGNOFF PASS     +123.3    0        +11.5        0        0   68.3% util.
018 clean make signoff          top       GDS, SIGNOFF PASS     +16.4     0        +9.4 (scan)  0        0   84.9% util.
019 release 1.0, --release      partition GDS, SIGNOFF PASS     +123.3    0        +11.5        0        0   68.3% util.
019 release 1.0, --release      top       GDS, SIGNOFF PASS     +16.4     0        +9.4 (scan)  0        0   84.9% util.
020 clean run after release     partition GDS, SIGNOFF PASS     +123.3    0        +11.5        0        0   68.3% util.
020 clean run after release     top       GDS, SIGNOFF PASS     +16.4     0        +9.4 (scan)  0        0   84.9% util.
021 qw_clk out of shift delays  partition GDS (flow)            +115.0    0        +13.0        0        0   -
021 same top floorplan          top       detailed route        -         -        -            0        19  -
021 ring mux at band's west end top       detailed route        -         -        -            0        12  -
021 west pins by egress band    top       detailed route        -         -        -            0        9   -
021 rows above partitions 6.48  top       GDS (flow)            +16.5     0        +12.0        0        2   -
021 same, V3 off SRAM pin edge  top       detailed route        -         -        -            0        2   -
021 same, port logic in rows    top       scan stitch           -         -        -            -        -   -
021 6.48 um rows and west pins  top       GDS (flow)            +20.6     0        +10.2 (scan) 0        0   -
021 same, release 1.0 partition top       GDS (flow)            -50.1     -        +3.4 (scan)  0        0   -
021 same, other placement draw  top       GDS (flow)            +16.7     0        +6.9 (scan)  0        0   -
021 clean make signoff          partition GDS, SIGNOFF PASS     +121.8    0        +13.0        0        0   68.2% util.
021 clean make signoff          top       GDS, SIGNOFF PASS     +31.4     0        +11.4 (scan) 0        0   84.9% util.
022 release 1.1, --release      partition GDS, SIGNOFF PASS     +121.8    0        +13.0        0        0   68.2% util.
022 release 1.1, --release      top       GDS, SIGNOFF PASS     +31.4     0        +11.4 (scan) 0        0   84.9% util.
023 tag drop ECO, by group      partition ECO to GDS            +121.7    0        +13.0        0        0   1 cell added
023 tag drop ECO, by group      top       views and GDS         +31.4     0        +11.4 (scan) 0        0   none changed
024 release 1.2 at 1e3833f      top       ECO, SIGNOFF FAIL     +31.4     0        +11.4 (scan) 0        0   power record
024 release 1.2, --release      partition ECO, SIGNOFF PASS     +121.7    0        +13.0        0        0   1 cell added
024 release 1.2, --release      top       ECO, SIGNOFF PASS     +31.4     0        +11.4 (scan) 0        0   none changed
025 a: clock nets typed, HB     top       detailed route        -         -        -            0        29  9,601 hold
025 c: shift hold dropped       top       GDS (flow)            +2.8      0        +2.6 (scan)  0        5   8,643 hold
025 e: channel buffer stage     top       GDS (flow)            +14.0     0        -4.7 (scan)  0        18  10,067 hold
025 f: HB4xp67 barred           top       GDS (flow)            +5.7      0        -3.6 (scan)  0        1   9,888 hold
025 g: hold on global routes    top       GDS (flow)            -4.6      -4.6     +2.1 (scan)  0        3   9,645 hold
025 h: trunk swap before repair top       GDS, electrical FAIL  +14.7     0        +11.8 (scan) 0        0   9,377 hold
025 i: hold cells for hold only top       GDS, DRC FAIL         +8.5      0        +8.3 (scan)  0        1   9,061 hold
025 j: signal wires from M2     top       GDS (flow)            +10.6     0        +10.3 (scan) 0        0   9,061 hold
026 release 1.3 at e23a0ec      top       ECO, SIGNOFF FAIL     -         -        -            -        -   record
026 clean make signoff, record  partition GDS, SIGNOFF PASS     +121.8    0        +13.0        0        0   21,870 cells
026 clean make signoff, record  top       GDS, SIGNOFF PASS     +15.9     0        +12.4 (scan) 0        0   55,847 cells
026 same, ECO                   top       ECO, SIGNOFF PASS     +15.9     0        +12.4 (scan) 0        0   none changed
027 make signoff, new machine   partition GDS, SIGNOFF PASS     +121.8    0        +13.0        0        0   21,870 cells
027 make signoff, new machine   top       GDS, SIGNOFF PASS     +15.9     0        +12.4 (scan) 0        0   55,847 cells
027 a: HB1xp67 out of hold      top       GDS (flow)            -         -        -            0        -   9,020 hold
027 b: no edge repair at blocks top       global route          +23.0     0        +16.0        0        -   10,630 hold
027 c: HB3xp67 alone for hold   top       GDS (flow)            -0.5      -        -19.0        0        -   5,684 hold
027 d: HB2, HB3, no buffers     top       GDS (flow)            -5.2      -        -18.7        0        -   6,266 hold
027 e: buffers out of hold      top       GDS (flow)            +17.4     0        -18.7        0        -   9,540 hold
027 h: SRAM clock on qw_clk     top       GDS (flow)            +8.3      0        +14.2        0        0   10,303 hold
027 i: same, BUFx12f            top       GDS (flow)            +10.8     0        +12.8 (scan) 0        0   10,038 hold
027 l: two hold passes          top       GDS (flow)            -5.2      -        -18.1        0        0   9,135 hold
027 m: l, no edge repair        top       GDS (flow)            +17.3     0        +13.8 (scan) 0        0   9,172 hold
027 n: HB3xp67 ahead of INV     top       GDS (flow)            +17.0     0        +8.5 (scan)  0        0   8,790 hold
028 a: one delay cell per end   top       GDS (flow)            +21.6     0        +7.6 (scan)  0        -   9,936 hold
028 b: a, no edge repair        top       GDS, electrical FAIL  +3.9      0        +13.3        0        0   5,689 hold
028 c: cells aimed 4 ps past    top       GDS (flow)            +0.8      0        +13.0 (scan) 0        0   5,716 hold
028 d: own repair to 0 ps       top       GDS (flow)            +7.9      0        +6.7 (scan)  0        -   4,767 hold
028 e: c and d                  top       GDS (flow)            +8.3      0        +6.2 (scan)  0        -   5,341 hold
028 f: b, scan enable trees     top       GDS, electrical PASS  +13.9     0        +13.3        0        0   5,693 hold
028 make signoff, record        partition GDS, SIGNOFF PASS     +121.8    0        +13.0        0        0   21,870 cells
028 make signoff, record        top       GDS, SIGNOFF PASS     +14.1     0        +12.6 (scan) 0        0   48,937 cells
028 same, ECO                   top       ECO, SIGNOFF PASS     +14.1     0        +12.6 (scan) 0        0   none changed
029 reset mends, first run      partition GDS, goals failed     +105.7    0        +12.2        0        0   5,449 um2 die
029 same                        top       GDS, three failed     +14.3     0        +12.7        0        0   76,833 um2 die
029 outline held, recorded      partition GDS, SIGNOFF PASS     +72.6     0        +11.4        0        0   21,973 cells
029 same                        top       GDS, SIGNOFF PASS     +6.5      0        +12.2        0        0   48,824 cells
030 release 1.4, --release      partition GDS, SIGNOFF PASS     +72.6     0        +11.4        0        0   21,973 cells
030 same                        top       GDS, SIGNOFF PASS     +6.5      0        +12.2        0        0   48,824 cells
031 count hold, recorded        partition GDS, SIGNOFF PASS     +82.6     0        +12.6        0        0   22,564 cells
031 same                        top       GDS, SIGNOFF PASS     +18.2     0        +13.2        0        0   48,999 cells
032 release 1.5, --release      partition GDS, SIGNOFF PASS     +82.6     0        +12.6        0        0   22,564 cells
032 same                        top       GDS, SIGNOFF PASS     +18.2     0        +13.2        0        0   48,999 cells
=== =========================== ========= ===================== ========= ======== ============ ======== === ============

Records 006 (mutation check) and 007 (design faults found by the benches) are
not layout runs, nor are 015 (switch-over simulation), 016 (hand-off views)
and 017 (flat timing's parasitics at the partition pins). Router markers stand in the DRC column for runs that stopped at
detailed route.
