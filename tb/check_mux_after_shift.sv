`timescale 1ns/1ps

`include "mux_after_shift_nets.svh"

module check_mux_after_shift;

  localparam int CHAINS = 8;

  logic              scan_clk = 1'b0;
  logic              pclk_a = 1'b0;
  logic              pclk_b = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic              rst_port_n = 1'b1;
  logic              rate_b = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic              clocks_on = 1'b0;
  logic              judge = 1'b0;
  logic              in_reset = 1'b0;
  realtime           last_change = -1.0e6;
  realtime           window = 0.0;
  realtime           b_start = 0.0;
  realtime           hold = 40.0;
  realtime           run = 200.0;
  int                seed = 1;
  int                shifts = 0;
  int                misses = 0;
  realtime           miss_at = 0.0;
  realtime           settled_at = 0.0;
  realtime           released_at = 0.0;

  wire               qw_clk;
  wire               selected = rate_b ? pclk_b : pclk_a;

  // the port clocks stay low through test mode and start as it ends
  initial begin
    wait (clocks_on);
    forever #0.5 pclk_a = !pclk_a;
  end
  initial begin
    wait (clocks_on);
    #(b_start);
    forever #1.03 pclk_b = !pclk_b;
  end

  lrx_port dut (
    .pclk_a             (pclk_a),
    .pclk_b             (pclk_b),
    .phy_rate_b         (rate_b),
    .rst_port_n         (rst_port_n),
    .pcs_rx_data        ('0),
    .pcs_rx_valid       (1'b0),
    .pcs_rx_restart     (1'b0),
    .nbr_tag_valid      (1'b0),
    .nbr_tag            (8'h00),
    .nbr_match_valid    (),
    .nbr_match_tag      (),
    .nbr_credit_slots   (),
    .nbr_credit_restart (),
    .qw_clk             (qw_clk),
    .q_wen              (),
    .q_waddr            (),
    .q_wdata            (),
    .q_wptr_gray        (),
    .q_port_halt        (),
    .q_port_clear       (),
    .q_region           (),
    .q_rptr_gray        ('0),
    .q_fab_req          (1'b0),
    .q_fab_ack          (1'b0),
    .q_fab_clear        (1'b0),
    .rclk               (1'b0),
    .rst_ring_n         (1'b1),
    .port_id            (3'd0),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_valid     (),
    .ring_out_first     (),
    .ring_out_data      (),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           ()
  );

  // after the reset, judged
  check_pulses #("port_clk") u_port_clk (`MUX_OUT, judge, rate_b, last_change, window);
  check_pulses #("qw_clk") u_qw_clk (qw_clk, judge, rate_b, last_change, window);
  check_overlap u_overlap (`GATE_A, `GATE_B, judge);

  // during the reset, reported only
  check_pulses #("port_clk_in_reset") u_reset_port_clk (`MUX_OUT, in_reset, rate_b, last_change, window);

  // the cell models have no delays, so after the reset both outputs must equal the
  // selected pin 10 ps after any edge. during the reset the last difference is kept.
  always @(pclk_a or pclk_b or qw_clk or `MUX_OUT) begin
    if (clocks_on) begin
      #0.01;
      if (qw_clk !== selected || `MUX_OUT !== selected) begin
        if (!judge) begin
          settled_at = $realtime;
        end else begin
          if (misses == 0) begin
            miss_at = $realtime;
          end
          misses++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) begin
      $display("CHECK ERROR +shifts is needed");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    rate_b = $test$plusargs("rate_b");
    void'($urandom(seed));
    b_start = $urandom_range(0, 2059) / 1000.0;

    // random data through every chain
    repeat (shifts) begin
      scan_in = $urandom;
      #2 scan_clk = 1'b1;
      #2 scan_clk = 1'b0;
    end
    `REPORT_STATES

    // out of test mode with every clock low, then a port reset on both running clocks
    #2 scan_en = 1'b0;
    #2 test_mode = 1'b0;
    rst_port_n = 1'b0;
    #2 clocks_on = 1'b1;
    in_reset = 1'b1;
    #(b_start + hold);
    in_reset = 1'b0;
    rst_port_n = 1'b1;
    released_at = $realtime;
    judge = 1'b1;
    $display("CHECK JUDGE %0.3f", $realtime);
    #(run);
    judge = 1'b0;

    u_port_clk.report();
    u_qw_clk.report();
    u_overlap.report();
    u_reset_port_clk.report();
    $display("CHECK FOLLOW 0 %0d %0.3f %0.3f", misses, miss_at, released_at - settled_at);
    $display("CHECK DONE %0.3f", $realtime);
    $finish;
  end

endmodule
