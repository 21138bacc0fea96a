Partition placement
===================

The first placement of ``lrx_port`` on its derived floorplan: outline from the
scan-swapped cell area at 61%, pins by side, M5 straps, scan swap, global
placement, scan stitch by location into eight chains, timing repair and
detailed placement, 8 threads, at commit d527a4a.

Placed timing at the slow corner with 5% OCV and the specification's
uncertainties, ideal clocks:

=========== ========== ========== ==========
Mode        Clock      WNS (ps)   TNS (ps)
=========== ========== ========== ==========
rate_a      pclk_a     +44.8      0
rate_a      rclk       +5189.5    0
rate_b      pclk_b     +663.6     0
rate_b      pclk_a     +680.3     0
=========== ========== ========== ==========

The five worst paths run from the delimiter's slot registers into the
decode's credit refund count, and from the credit unit's held count into its
pending count, 15 to 19 levels deep::

  44.8  15  u_delimiter.slot_store[1] -> u_header_decode.refund_count[2]
  48.7  17  u_delimiter.slot_channel[3] -> u_header_decode.refund_count[11]
  50.1  18  u_credit.held[21] -> u_credit.pending[28]

Utilization was 60.9% at the floorplan and 62.6% after placement (63.2% with
taps). A trial global route had no overflow, 32.7% usage and its tightest
spot at 117% of easy capacity, near the clock mux at the middle of the south
edge. The placed timing is inside the 5% target (-50 ps on ``pclk_a``), so no
RTL change followed.
