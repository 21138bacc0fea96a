Top placement and its constraints
=================================

The first placement of ``alewife_lrx`` used the partition's views written from
its placed database. Placed timing at the slow corner failed on constraint
matters, not on the top's own logic::

  scan_out bound           -1844 ps  (900 ps max delay against a 2.1 ns view arc)
  scan links between ports -1225 ps  (u_portK/scan_out to u_port(K+1)/scan_in)
  partition input hold       -7.1 ps (against the ideal edge)
  slew on u_port7/ring_out_data[7]  345 ps (limit 320 ps)

The scan links were timed from ``pclk_aK`` to ``pclk_a(K+1)`` because the
constraints did not treat the clocks of different ports as asynchronous. The
constraints now bound every pair of clocks that a real path joins (port K and
``fclk`` both ways, ``fclk`` to ``rclk``, port K or ``rclk`` to port K+1) with a
900 ps maximum delay and no hold check, keep the two clocks of one port
logically exclusive, stop ``scan_clk`` in the rate modes and the functional
clocks in ``scan_shift``, and disable the unused port clock's arcs at the
partition's data pins. The slew was mended by a second repair after
legalization. Budgets measured from the reference pin cleared the input hold.

============================ ======================== ========================
Figure                       First placement          After the fixes
============================ ======================== ========================
worst setup slack            -1844 ps                 -68.3 ps (bounded paths)
total negative slack         -31.3 ns                 -0.197 ns
``pclk_a*``, rate_a          met                      +186.5 ps
``fclk``                     +105.5 ps                +91.9 ps
``pclk_b*``, rate_b          met                      +656.6 ps
worst hold                   -7.1 ps                  +8.9 ps
slew misses                  1                        0
============================ ======================== ========================

Still open after this run: the 900 ps bound on the five ``scan_out`` pins
misses by 59 to 68 ps, because the partition view's arc to ``scan_out`` holds
the partition's clock insertion and the wire runs from the east end of the
die to the west-edge pins. It goes once the top's own scan flip-flops end the
chains after partition 7.
