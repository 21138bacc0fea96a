`timescale 1ns/1ps

module check_scan_shift;

  localparam int CHAINS = 8;

  logic              scan_clk = 1'b0;
  logic              pclk_a = 1'b0;
  logic              pclk_b = 1'b0;
  logic              rclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                half;
  int                cycles;

  // the port and ring clocks keep running, so that a flop left on them shows
  always #5 scan_clk = !scan_clk;
  always #0.5 pclk_a = !pclk_a;
  always #1.03 pclk_b = !pclk_b;
  always #4.7 rclk = !rclk;

`ifdef TOP_LEVEL
  logic [7:0] pclk_as;
  logic [7:0] pclk_bs;
  assign pclk_as = {8{pclk_a}};
  assign pclk_bs = {8{pclk_b}};

  alewife_lrx dut (
    .fclk               (pclk_b),
    .pclk_a0            (pclk_as[0]),
    .pclk_a1            (pclk_as[1]),
    .pclk_a2            (pclk_as[2]),
    .pclk_a3            (pclk_as[3]),
    .pclk_a4            (pclk_as[4]),
    .pclk_a5            (pclk_as[5]),
    .pclk_a6            (pclk_as[6]),
    .pclk_a7            (pclk_as[7]),
    .pclk_b0            (pclk_bs[0]),
    .pclk_b1            (pclk_bs[1]),
    .pclk_b2            (pclk_bs[2]),
    .pclk_b3            (pclk_bs[3]),
    .pclk_b4            (pclk_bs[4]),
    .pclk_b5            (pclk_bs[5]),
    .pclk_b6            (pclk_bs[6]),
    .pclk_b7            (pclk_bs[7]),
    .rclk               (rclk),
    .scan_clk           (scan_clk),
    .rst_fab_n          (1'b1),
    .rst_port_n         (8'hff),
    .rst_ring_n         (1'b1),
    .phy_rate_b         (8'h00),
    .pcs_rx_data        ('0),
    .pcs_rx_valid       (8'h00),
    .pcs_rx_restart     (8'h00),
    .nbr_tag_valid      (8'h00),
    .nbr_tag            ('0),
    .nbr_match_valid    (),
    .nbr_match_tag      (),
    .nbr_credit_slots   (),
    .nbr_credit_restart (),
    .eg_valid           (),
    .eg_ready           (8'hff),
    .eg_data            (),
    .eg_channel         (),
    .eg_restart         (),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_valid     (),
    .ring_out_first     (),
    .ring_out_data      (),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  lrx_port dut (
    .pclk_a             (pclk_a),
    .pclk_b             (pclk_b),
    .phy_rate_b         (1'b0),
    .rst_port_n         (1'b1),
    .pcs_rx_data        ('0),
    .pcs_rx_valid       (1'b0),
    .pcs_rx_restart     (1'b0),
    .nbr_tag_valid      (1'b0),
    .nbr_tag            (8'h00),
    .nbr_match_valid    (),
    .nbr_match_tag      (),
    .nbr_credit_slots   (),
    .nbr_credit_restart (),
    .qw_clk             (),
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
    .scan_clk           (scan_clk),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`endif

  // pattern 0011 for half the run, then its complement, a cycle later on each
  // further chain so that chains that swap bits show
  function automatic logic [CHAINS-1:0] pattern(int cycle);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = ((cycle + chain) % 4) >= 2;
      if (cycle + chain >= half) begin
        bits[chain] = !bits[chain];
      end
    end
    return bits;
  endfunction

  // scan_in changes and scan_out is read at the falling edge, so that each line
  // shows the output after rising edge t and the input taken at that edge
  initial begin
    if (!$value$plusargs("half=%d", half) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("CHECK ERROR +half and +cycles are needed");
      $finish;
    end
    @(negedge scan_clk);
    scan_in = pattern(1);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge scan_clk);
      $display("SCAN %0d %b %b", cycle, scan_out, scan_in);
      scan_in = pattern(cycle + 1);
    end
    $display("CHECK DONE");
    $finish;
  end

endmodule
