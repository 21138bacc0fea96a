Write-stage hold at the top
===========================

The first top layout routed to zero router markers (commit 2dce74f) was run
through the sign-off command's layout groups, ``drc`` and ``lvs``. Placement,
grid, routing, DRC and LVS passed, and setup was met in every mode. Hold
failed in every mode, at every corner:

============ ====== ============ ===========
Mode         Corner Hold (ps)    Setup (ps)
============ ====== ============ ===========
rate_a       SS     -80.9        +17.5
rate_a       FF     -60.3        +231.7
rate_b       SS     -81.9        +26.6
scan_shift   SS     -214.7       +4628.6
scan_shift   FF     -129.2       +5158.8
============ ====== ============ ===========

Cause
-----

All 1,676 failing endpoints in ``rate_a`` at FF are registers of the write
stages, each fed straight from a partition pin: 1,458 ``wdata``, 192
``wptr_gray_early``, 10 ``waddr`` and 8 each of ``port_halt_early`` and
``port_clear_early``. Half of them miss by less than 15 ps and three by more
than 60 ps. A typical path at SS, from the sign-off report::

  0.4408  0.4467 v u_port0/q_wptr_gray[13] (lrx_port)
  0.3473  0.3550 ^ u_port0/qw_clk (lrx_port)
  0.0532  0.4082 ^ write_clock0_east11767/Y (BUFx12f_ASAP7_75t_R)
  0.0954  0.5036 ^ write_clock0_leaf311763/Y (BUFx8_ASAP7_75t_R)
                 -0.0718   slack (VIOLATED)

The partition sent ``qw_clk`` out about 50 ps ahead of its registers, while
the top's write-stage tree takes 150 ps at SS (90 ps at FF) from the
``qw_clk`` pin to its registers. The write stage was therefore clocked about
100 ps after the partition's registers, more than their clock-to-output time.
The partition's own constraints time its queue outputs against its mean
register arrival, so they assumed a write stage clocked with those registers.
The top's repair had left these nets alone, because padding each of them
would have put several thousand delay cells into the SRAM channels.

In ``scan_shift`` the partition's view added another 130 ps. With no case
analysis, the view took ``scan_clk``'s arc to ``qw_clk`` through the clock
mux's sides (370 ps at SS against 228 ps straight through the output test
mux), a path that is open only when the output test mux bypasses it.

Fix
---

The partition now taps ``qw_clk`` from the clock mux's output net, and two
BUFx4f cells between that net and the tree's root delay every register of
the port clock (``flow/lrx_port/settings.tcl``). For the views alone, the
constraints cut ``scan_clk`` at the two side test muxes, which removes only
the setup check of the asynchronous ``phy_rate_b`` on ``scan_clk``
(``constraints/lrx_port.sdc``). The top's repair no longer keeps the write
stage's inputs.

=========================================== ============ ============
Partition figure (flow, routed)             Before       After
=========================================== ============ ============
``qw_clk`` lead on the registers, SS        50.2 ps      179.9 ps
``qw_clk`` lead on the registers, FF        about 25 ps  88.9 ps
mean register arrival, SS                   373.0 ps     411.8 ps
latest register arrival, SS (target 595)    421.1 ps     463.1 ps
view arc ``scan_clk`` to ``qw_clk``, SS     370 ps       241 ps
=========================================== ============ ============

Timed on the same routed top with the new views, ``rate_a`` has no hold miss
left at SS or FF. ``scan_shift`` still missed by 107.8 ps at SS with the
first new views, whose ``scan_clk`` arc still ran through the mux's sides;
the cut above was added then.

The partition's sign-off on that build (d9a4912) passed every check except
``drc``, which found one V0.M1.AUX.3 marker where the router had laid an M1
wire along an AO21 cell's pin. The partition now routes signal wires from
M2, as the kit's own flow does (023edad).
