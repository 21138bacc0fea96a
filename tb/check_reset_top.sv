`timescale 1ns/1ps

module check_reset_top;

  localparam int PORTS = 8;

  logic [PORTS-1:0]        pclk_a = '0;
  logic [PORTS-1:0]        pclk_b = '0;
  logic                    fclk = 1'b0;
  logic                    rclk = 1'b0;
  logic                    sample_clk = 1'b0;
  logic [PORTS-1:0]        rate_b = '0;
  logic [PORTS-1:0]        rst_port_n = '0;
  logic                    rst_ring_n = 1'b0;
  logic                    rst_fab_n = 1'b0;
  logic [PORTS-1:0]        restart_word = '0;
  logic                    judge_port = 1'b0;
  logic                    judge_fabric = 1'b0;
  logic                    judge_ring = 1'b0;
  logic [PORTS-1:0]        credit_seen = '0;
  int                      run_ns = 6000;

  wire  [PORTS-1:0]        nbr_credit_restart;
  wire  [PORTS*18-1:0]     nbr_credit_slots;
  wire  [PORTS*2-1:0]      nbr_match_valid;
  wire  [PORTS*16-1:0]     nbr_match_tag;
  wire  [PORTS-1:0]        eg_valid;
  wire  [PORTS*256-1:0]    eg_data;
  wire  [PORTS*2-1:0]      eg_channel;
  wire  [PORTS-1:0]        eg_restart;
  wire                     ring_out_valid;
  wire                     ring_out_first;
  wire  [7:0]              ring_out_data;
  wire  [7:0]              scan_out;

  // each port's PHY clocks at their own phase
  for (genvar port = 0; port < PORTS; port++) begin : g_clocks
    initial begin
      #(0.061 * port);
      forever #0.5 pclk_a[port] = !pclk_a[port];
    end
    initial begin
      #(0.13 + 0.233 * port);
      forever #1.0 pclk_b[port] = !pclk_b[port];
    end

    // neighbor sends restart words while the port asks for them
    always @(posedge (rate_b[port] ? pclk_b[port] : pclk_a[port])) begin
      #0.1;
      restart_word[port] = nbr_credit_restart[port] !== 1'b0;
    end

    initial begin
      wait (judge_port);
      wait (nbr_credit_slots[port*18 +: 18] !== '0 && !$isunknown(nbr_credit_slots[port*18 +: 18]));
      credit_seen[port] = 1'b1;
    end
  end

  initial begin
    #0.21;
    forever #0.4706 fclk = !fclk;
  end
  initial begin
    #1.7;
    forever #5.0 rclk = !rclk;
  end
  initial begin
    #0.037;
    forever #0.05 sample_clk = !sample_clk;
  end

  alewife_lrx dut (
    .fclk               (fclk),
    .pclk_a0            (pclk_a[0]),
    .pclk_a1            (pclk_a[1]),
    .pclk_a2            (pclk_a[2]),
    .pclk_a3            (pclk_a[3]),
    .pclk_a4            (pclk_a[4]),
    .pclk_a5            (pclk_a[5]),
    .pclk_a6            (pclk_a[6]),
    .pclk_a7            (pclk_a[7]),
    .pclk_b0            (pclk_b[0]),
    .pclk_b1            (pclk_b[1]),
    .pclk_b2            (pclk_b[2]),
    .pclk_b3            (pclk_b[3]),
    .pclk_b4            (pclk_b[4]),
    .pclk_b5            (pclk_b[5]),
    .pclk_b6            (pclk_b[6]),
    .pclk_b7            (pclk_b[7]),
    .rclk               (rclk),
    .scan_clk           (1'b0),
    .rst_fab_n          (rst_fab_n),
    .rst_port_n         (rst_port_n),
    .rst_ring_n         (rst_ring_n),
    .phy_rate_b         (rate_b),
    .pcs_rx_data        ('0),
    .pcs_rx_valid       (restart_word),
    .pcs_rx_restart     (restart_word),
    .nbr_tag_valid      ('0),
    .nbr_tag            ('0),
    .nbr_match_valid    (nbr_match_valid),
    .nbr_match_tag      (nbr_match_tag),
    .nbr_credit_slots   (nbr_credit_slots),
    .nbr_credit_restart (nbr_credit_restart),
    .eg_valid           (eg_valid),
    .eg_ready           ('1),
    .eg_data            (eg_data),
    .eg_channel         (eg_channel),
    .eg_restart         (eg_restart),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_valid     (ring_out_valid),
    .ring_out_first     (ring_out_first),
    .ring_out_data      (ring_out_data),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // every output, judged or not, since the check decides which ones count
  check_known #(PORTS, "nbr_credit_restart") u_nbr_credit_restart (sample_clk, judge_port, nbr_credit_restart);
  check_known #(PORTS * 18, "nbr_credit_slots") u_nbr_credit_slots (sample_clk, judge_port, nbr_credit_slots);
  check_known #(PORTS * 2, "nbr_match_valid") u_nbr_match_valid (sample_clk, judge_port, nbr_match_valid);
  check_known #(PORTS * 16, "nbr_match_tag") u_nbr_match_tag (sample_clk, judge_port, nbr_match_tag);
  check_known #(PORTS, "eg_valid") u_eg_valid (sample_clk, judge_fabric, eg_valid);
  check_known #(PORTS * 256, "eg_data") u_eg_data (sample_clk, judge_fabric, eg_data);
  check_known #(PORTS * 2, "eg_channel") u_eg_channel (sample_clk, judge_fabric, eg_channel);
  check_known #(PORTS, "eg_restart") u_eg_restart (sample_clk, judge_fabric, eg_restart);
  check_known #(1, "ring_out_valid") u_ring_out_valid (sample_clk, judge_ring, ring_out_valid);
  check_known #(1, "ring_out_first") u_ring_out_first (sample_clk, judge_ring, ring_out_first);
  check_known #(8, "ring_out_data") u_ring_out_data (sample_clk, judge_ring, ring_out_data);
  check_known #(8, "scan_out") u_scan_out (sample_clk, judge_port, scan_out);

  task automatic report();
    u_nbr_credit_restart.report();
    u_nbr_credit_slots.report();
    u_nbr_match_valid.report();
    u_nbr_match_tag.report();
    u_eg_valid.report();
    u_eg_data.report();
    u_eg_channel.report();
    u_eg_restart.report();
    u_ring_out_valid.report();
    u_ring_out_first.report();
    u_ring_out_data.report();
    u_scan_out.report();
  endtask

  // the start state, to show that the run begins from unknown values
  initial begin
    #0.3;
    $display("CHECK START %b %b %b", eg_valid, nbr_credit_restart, ring_out_valid);
  end

  // every reset asserted from time 0 with the clocks running, then released one by one
  initial begin
    if ($test$plusargs("rate_b")) begin
      rate_b = '1;
    end
    void'($value$plusargs("run_ns=%d", run_ns));
    #60 rst_ring_n = 1'b1;
    judge_ring = 1'b1;
    $display("CHECK EVENT ring_reset_released %0.3f", $realtime);
    #10 rst_fab_n = 1'b1;
    judge_fabric = 1'b1;
    $display("CHECK EVENT fabric_reset_released %0.3f", $realtime);
    for (int port = 0; port < PORTS; port++) begin
      #3 rst_port_n[port] = 1'b1;
    end
    judge_port = 1'b1;
    $display("CHECK EVENT port_reset_released %0.3f", $realtime);
  end

  initial begin
    wait (judge_port);
    wait (nbr_credit_restart === '0);
    $display("CHECK EVENT neighbor_restart_done %0.3f", $realtime);
  end

  // initial credit on every port shows that every queue has restarted
  initial begin
    wait (credit_seen === '1);
    $display("CHECK EVENT initial_credit %0.3f", $realtime);
  end

  initial begin
    fork
      begin
        wait (credit_seen === '1);
        #500;
      end
      #(run_ns);
    join_any
    report();
    $display("CHECK DONE %0.3f", $realtime);
    $finish;
  end

endmodule
