Port budgets at the top (design-review R7)
==========================================

With a measurement clock tree on the placed top (``make top``, stage ``cts``)
and ``::clock_tree_built`` set, ``at_mean_arrival`` gives every ``pcs_`` and
``nbr_`` delay a reference pin on the top's write stage, which is clocked
through the partition view's ``pclk_a`` to ``qw_clk`` arc. For port 0 in rate A
(``build/alewife_lrx/reports/r7_rate_a.txt``)::

  608 of 608 set_input_delay and set_output_delay lines on the port's pcs_ and
  nbr_ pins carry -reference_pin
  Reference pin u_queue0.u_write_stage.wptr_gray_early[10]$_DFF_P_/CLK
    clock arrival 461.2 early, 555.5 late, 508.4 mean (ps)
  u_port0/pclk_a -> qw_clk arc 301.5 ps rising
  partition registers' arrival 424.4 ps (pin arrival plus 375.1 ps inside)

The write stage's mean arrival lies 84.0 ps after the partition's own
registers in rate A and 85.7 ps in rate B, within the 100 ps target. The worst
port paths in rate A:

=================== =========== ===========
Path                Setup (ps)  Hold (ps)
=================== =========== ===========
``pcs_`` input          +136.5      +147.9
``nbr_`` input          +85.6       +167.1
``nbr_`` output         +192.9      +28.8
=================== =========== ===========

R7 holds at placement in both rate modes, with 14 to 16 ps to spare on the
skew. The partition hands out ``qw_clk`` about 50 ps ahead of its own
registers, and the stock tree put the write stage 210 ps behind them, so the
write stage's clock gate is copied once per cluster of 32 registers under one
root buffer. The margin is an estimate until the top's own tree is built and
routed, and flat timing has not yet been run.
