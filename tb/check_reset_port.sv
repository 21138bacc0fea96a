`timescale 1ns/1ps

module check_reset_port;

  logic         pclk_a = 1'b0;
  logic         pclk_b = 1'b0;
  logic         fclk = 1'b0;
  logic         rclk = 1'b0;
  logic         sample_clk = 1'b0;
  logic         rate_b = 1'b0;
  logic         rst_port_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         restart_word = 1'b0;
  logic         judge_port = 1'b0;
  logic         judge_ring = 1'b0;
  logic         judge_queue = 1'b0;
  logic         line_clk;
  int           run_ns = 4000;
  realtime      queue_running;
  realtime      restart_done;

  wire          nbr_credit_restart;
  wire  [17:0]  nbr_credit_slots;
  wire  [1:0]   nbr_match_valid;
  wire  [15:0]  nbr_match_tag;
  wire          qw_clk;
  wire          q_wen;
  wire  [6:0]   q_waddr;
  wire  [255:0] q_wdata;
  wire  [23:0]  q_wptr_gray;
  wire          q_port_halt;
  wire          q_port_clear;
  wire  [14:0]  q_region;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [7:0]   ring_out_data;
  wire  [7:0]   scan_out;

  // asynchronous clocks
  initial forever #0.5 pclk_a = !pclk_a;
  initial begin
    #0.13;
    forever #1.0 pclk_b = !pclk_b;
  end
  initial begin
    #0.21;
    forever #0.4706 fclk = !fclk;
  end
  initial begin
    #1.7;
    forever #5.0 rclk = !rclk;
  end

  // outputs are sampled off every clock edge
  initial begin
    #0.037;
    forever #0.05 sample_clk = !sample_clk;
  end

  assign line_clk = rate_b ? pclk_b : pclk_a;

  // neighbor sends restart words while the port asks for them
  always @(posedge line_clk) begin
    #0.1;
    restart_word = nbr_credit_restart !== 1'b0;
  end

  // fabric side of the queue restart, with read pointers unknown until the first clear
  logic        fab_reset;
  logic        port_halt_sync;
  logic        port_clear_sync;
  logic        fab_req;
  logic        fab_ack;
  logic        fab_clear;
  logic        fab_running;
  logic        clear_pointers;
  logic        fab_start;
  logic [23:0] rptr_gray;

  lrx_reset_sync u_fab_reset (
    .clk       (fclk),
    .rst_n     (rst_fab_n),
    .test_mode (1'b0),
    .reset     (fab_reset)
  );

  lrx_sync u_sync_halt (
    .clk (fclk),
    .d   (q_port_halt),
    .q   (port_halt_sync)
  );

  lrx_sync u_sync_clear (
    .clk (fclk),
    .d   (q_port_clear),
    .q   (port_clear_sync)
  );

  lrx_queue_fabric_control u_fabric (
    .clk            (fclk),
    .reset          (fab_reset),
    .port_halt      (port_halt_sync),
    .port_clear     (port_clear_sync),
    .fab_req        (fab_req),
    .fab_ack        (fab_ack),
    .fab_clear      (fab_clear),
    .running        (fab_running),
    .clear_pointers (clear_pointers),
    .start          (fab_start)
  );

  always @(posedge fclk) begin
    if (clear_pointers) begin
      rptr_gray <= '0;
    end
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
    .nbr_match_valid    (nbr_match_valid),
    .nbr_match_tag      (nbr_match_tag),
    .nbr_credit_slots   (nbr_credit_slots),
    .nbr_credit_restart (nbr_credit_restart),
    .qw_clk             (qw_clk),
    .q_wen              (q_wen),
    .q_waddr            (q_waddr),
    .q_wdata            (q_wdata),
    .q_wptr_gray        (q_wptr_gray),
    .q_port_halt        (q_port_halt),
    .q_port_clear       (q_port_clear),
    .q_region           (q_region),
    .q_rptr_gray        (rptr_gray),
    .q_fab_req          (fab_req),
    .q_fab_ack          (fab_ack),
    .q_fab_clear        (fab_clear),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd2),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_valid     (ring_out_valid),
    .ring_out_first     (ring_out_first),
    .ring_out_data      (ring_out_data),
    .scan_clk           (1'b0),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  // every output, judged or not, since the check decides which ones count
  check_known #(1, "nbr_credit_restart") u_nbr_credit_restart (sample_clk, judge_port, nbr_credit_restart);
  check_known #(18, "nbr_credit_slots") u_nbr_credit_slots (sample_clk, judge_port, nbr_credit_slots);
  check_known #(2, "nbr_match_valid") u_nbr_match_valid (sample_clk, judge_port, nbr_match_valid);
  check_known #(16, "nbr_match_tag") u_nbr_match_tag (sample_clk, judge_port, nbr_match_tag);
  check_known #(1, "qw_clk") u_qw_clk (sample_clk, judge_port, qw_clk);
  check_known #(1, "q_wen") u_q_wen (sample_clk, judge_port, q_wen);
  check_known #(7, "q_waddr") u_q_waddr (sample_clk, judge_port, q_waddr);
  check_known #(256, "q_wdata") u_q_wdata (sample_clk, judge_port, q_wdata);
  check_known #(1, "q_port_halt") u_q_port_halt (sample_clk, judge_port, q_port_halt);
  check_known #(1, "q_port_clear") u_q_port_clear (sample_clk, judge_port, q_port_clear);
  check_known #(24, "q_wptr_gray") u_q_wptr_gray (sample_clk, judge_queue, q_wptr_gray);
  check_known #(15, "q_region") u_q_region (sample_clk, judge_queue, q_region);
  check_known #(1, "ring_out_valid") u_ring_out_valid (sample_clk, judge_ring, ring_out_valid);
  check_known #(1, "ring_out_first") u_ring_out_first (sample_clk, judge_ring, ring_out_first);
  check_known #(8, "ring_out_data") u_ring_out_data (sample_clk, judge_ring, ring_out_data);
  check_known #(8, "scan_out") u_scan_out (sample_clk, judge_port, scan_out);

  task automatic report();
    u_nbr_credit_restart.report();
    u_nbr_credit_slots.report();
    u_nbr_match_valid.report();
    u_nbr_match_tag.report();
    u_qw_clk.report();
    u_q_wen.report();
    u_q_waddr.report();
    u_q_wdata.report();
    u_q_port_halt.report();
    u_q_port_clear.report();
    u_q_wptr_gray.report();
    u_q_region.report();
    u_ring_out_valid.report();
    u_ring_out_first.report();
    u_ring_out_data.report();
    u_scan_out.report();
  endtask

  // the start state, to show that the run begins from unknown values
  initial begin
    #0.3;
    $display("CHECK START %b %b %b", q_port_halt, nbr_credit_restart, ring_out_valid);
  end

  // every reset asserted from time 0 with the clocks running, then released one by one
  initial begin
    rate_b = $test$plusargs("rate_b");
    void'($value$plusargs("run_ns=%d", run_ns));
    #60 rst_ring_n = 1'b1;
    judge_ring = 1'b1;
    $display("CHECK EVENT ring_reset_released %0.3f", $realtime);
    #10 rst_fab_n = 1'b1;
    $display("CHECK EVENT fabric_reset_released %0.3f", $realtime);
    #10 rst_port_n = 1'b1;
    judge_port = 1'b1;
    $display("CHECK EVENT port_reset_released %0.3f", $realtime);
  end

  // the queue's first restart ends when port_halt falls after the port reset
  initial begin
    wait (judge_port);
    wait (q_port_halt === 1'b0);
    queue_running = $realtime;
    judge_queue = 1'b1;
    $display("CHECK EVENT queue_running %0.3f", queue_running);
  end

  initial begin
    wait (judge_port);
    wait (nbr_credit_restart === 1'b0);
    restart_done = $realtime;
    $display("CHECK EVENT neighbor_restart_done %0.3f", restart_done);
  end

  initial begin
    wait (judge_queue);
    wait (nbr_credit_slots !== '0 && !$isunknown(nbr_credit_slots));
    $display("CHECK EVENT initial_credit %0.3f", $realtime);
  end

  initial begin
    fork
      begin
        wait (judge_queue);
        #500;
      end
      #(run_ns);
    join_any
    report();
    $display("CHECK DONE %0.3f", $realtime);
    $finish;
  end

endmodule
