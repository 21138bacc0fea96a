`timescale 1ns/1ps

`include "rate_switch_nets.svh"

module check_rate_switch;

  logic    pclk_a = 1'b0;
  logic    pclk_b = 1'b0;
  logic    rclk = 1'b0;
  logic    rate_b = 1'b0;
  logic    rst_port_n = 1'b0;
  logic    restart_word = 1'b0;
  logic    judge = 1'b0;
  realtime last_change = -1.0e6;
  realtime window = 100.0;
  realtime offset;
  int      offset_ps = 17;
  int      switches = 50;
  int      seed = 1;
  int      to_b = 0;
  int      to_a = 0;

  wire     nbr_credit_restart;
  wire     qw_clk;

  // pclk_b lags pclk_a by the port's own phase offset
  initial forever #0.5 pclk_a = !pclk_a;
  initial begin
    void'($value$plusargs("offset_ps=%d", offset_ps));
    offset = offset_ps / 1000.0;
    #(offset);
    forever #1.0 pclk_b = !pclk_b;
  end
  initial begin
    #1.7;
    forever #5.0 rclk = !rclk;
  end

  always @(posedge (rate_b ? pclk_b : pclk_a)) begin
    #0.1;
    restart_word = nbr_credit_restart !== 1'b0;
  end

  lrx_port dut (
    .pclk_a             (pclk_a),
    .pclk_b             (pclk_b),
    .phy_rate_b         (rate_b),
    .rst_port_n         (rst_port_n),
    .pcs_rx_data        ('0),
    .pcs_rx_valid       (restart_word),
    .pcs_rx_restart     (restart_word),
    .nbr_tag_valid      (1'b0),
    .nbr_tag            (8'h00),
    .nbr_match_valid    (),
    .nbr_match_tag      (),
    .nbr_credit_slots   (),
    .nbr_credit_restart (nbr_credit_restart),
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
    .rclk               (rclk),
    .rst_ring_n         (1'b1),
    .port_id            (3'd0),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_valid     (),
    .ring_out_first     (),
    .ring_out_data      (),
    .scan_clk           (1'b0),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           ()
  );

  // the mux output inside the partition, the forwarded clock at its pin, and both gates
  check_pulses #("port_clk") u_port_clk (`MUX_OUT, judge, rate_b, last_change, window);
  check_pulses #("qw_clk") u_qw_clk (qw_clk, judge, rate_b, last_change, window);
  check_overlap u_overlap (`GATE_A, `GATE_B, judge);

  // each switch asserts the reset, changes the rate, holds the reset for at least 40 ns
  // after the change and releases it, then runs on the new clock. every interval is random.
  initial begin
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(200.0 + $urandom_range(0, 999) / 1000.0);
    judge = 1'b1;
    $display("CHECK JUDGE %0.3f", $realtime);
    for (int change = 0; change < 2 * switches; change++) begin
      rst_port_n = 1'b0;
      #(10.0 + $urandom_range(0, 20000) / 1000.0);
      rate_b = !rate_b;
      last_change = $realtime;
      if (rate_b) begin
        to_b++;
      end else begin
        to_a++;
      end
      #(40.0 + $urandom_range(0, 20000) / 1000.0);
      rst_port_n = 1'b1;
      #(150.0 + $urandom_range(0, 100000) / 1000.0);
    end
    u_port_clk.report();
    u_qw_clk.report();
    u_overlap.report();
    $display("CHECK SWITCHES 0 %0d %0d %0d", to_b, to_a, offset_ps);
    $display("CHECK DONE %0.3f", $realtime);
    $finish;
  end

endmodule
