module alewife_lrx (
  // clocks
  input  logic                  fclk,
  input  logic                  pclk_a0,
  input  logic                  pclk_a1,
  input  logic                  pclk_a2,
  input  logic                  pclk_a3,
  input  logic                  pclk_a4,
  input  logic                  pclk_a5,
  input  logic                  pclk_a6,
  input  logic                  pclk_a7,
  input  logic                  pclk_b0,
  input  logic                  pclk_b1,
  input  logic                  pclk_b2,
  input  logic                  pclk_b3,
  input  logic                  pclk_b4,
  input  logic                  pclk_b5,
  input  logic                  pclk_b6,
  input  logic                  pclk_b7,
  input  logic                  rclk,
  input  logic                  scan_clk,

  // resets and rate
  input  logic                  rst_fab_n,
  input  logic [7:0]            rst_port_n,
  input  logic                  rst_ring_n,
  input  logic [7:0]            phy_rate_b,

  // PCS receive
  input  logic [7:0][255:0]     pcs_rx_data,
  input  logic [7:0]            pcs_rx_valid,
  input  logic [7:0]            pcs_rx_restart,

  // transmit neighbors
  input  logic [7:0]            nbr_tag_valid,
  input  logic [7:0][7:0]       nbr_tag,
  output logic [7:0][1:0]       nbr_match_valid,
  output logic [7:0][1:0][7:0]  nbr_match_tag,
  output logic [7:0][2:0][5:0]  nbr_credit_slots,
  output logic [7:0]            nbr_credit_restart,

  // egress
  output logic [7:0]            eg_valid,
  input  logic [7:0]            eg_ready,
  output logic [7:0][255:0]     eg_data,
  output logic [7:0][1:0]       eg_channel,
  output logic [7:0]            eg_restart,

  // ring
  input  logic                  ring_in_valid,
  input  logic                  ring_in_first,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_first,
  output logic [7:0]            ring_out_data,

  // test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic                   fclk_root;
  logic                   rclk_root;
  logic                   fab_reset;
  logic                   ring_reset;

  logic [7:0]             qw_clk;
  logic [7:0]             q_wen;
  logic [7:0][6:0]        q_waddr;
  logic [7:0][255:0]      q_wdata;
  logic [7:0][2:0][7:0]   q_wptr_gray;
  logic [7:0]             q_port_halt;
  logic [7:0]             q_port_clear;
  logic [7:0][2:0][4:0]   q_region;
  logic [7:0][2:0][7:0]   q_rptr_gray;
  logic [7:0]             q_fab_req;
  logic [7:0]             q_fab_ack;
  logic [7:0]             q_fab_clear;
  logic [7:0]             queue_run;

  logic [8:0]             ring_valid;
  logic [8:0]             ring_first;
  logic [8:0][7:0]        ring_data;
  logic [8:0][7:0]        scan_chain;

  // test clock roots
  lrx_clock_select u_test_fclk (
    .clk0    (fclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (fclk_root)
  );

  lrx_clock_select u_test_rclk (
    .clk0    (rclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rclk_root)
  );

  // resets
  lrx_reset_sync u_reset_fab (
    .clk       (fclk_root),
    .rst_n     (rst_fab_n),
    .test_mode (test_mode),
    .reset     (fab_reset)
  );

  lrx_reset_sync u_reset_ring (
    .clk       (rclk_root),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // ring, top node first
  lrx_top_ring_node u_ring_node (
    .clk            (rclk_root),
    .reset          (ring_reset),
    .queue_run      (queue_run),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_first (ring_first[0]),
    .ring_out_data  (ring_data[0])
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_first = ring_first[8];
  assign ring_out_data = ring_data[8];

  // scan chains through the partitions
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[8];

  // partitions
  lrx_port u_port0 (
    .pclk_a             (pclk_a0),
    .pclk_b             (pclk_b0),
    .phy_rate_b         (phy_rate_b[0]),
    .rst_port_n         (rst_port_n[0]),
    .pcs_rx_data        (pcs_rx_data[0]),
    .pcs_rx_valid       (pcs_rx_valid[0]),
    .pcs_rx_restart     (pcs_rx_restart[0]),
    .nbr_tag_valid      (nbr_tag_valid[0]),
    .nbr_tag            (nbr_tag[0]),
    .nbr_match_valid    (nbr_match_valid[0]),
    .nbr_match_tag      (nbr_match_tag[0]),
    .nbr_credit_slots   (nbr_credit_slots[0]),
    .nbr_credit_restart (nbr_credit_restart[0]),
    .qw_clk             (qw_clk[0]),
    .q_wen              (q_wen[0]),
    .q_waddr            (q_waddr[0]),
    .q_wdata            (q_wdata[0]),
    .q_wptr_gray        (q_wptr_gray[0]),
    .q_port_halt        (q_port_halt[0]),
    .q_port_clear       (q_port_clear[0]),
    .q_region           (q_region[0]),
    .q_rptr_gray        (q_rptr_gray[0]),
    .q_fab_req          (q_fab_req[0]),
    .q_fab_ack          (q_fab_ack[0]),
    .q_fab_clear        (q_fab_clear[0]),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd0),
    .ring_in_valid      (ring_valid[0]),
    .ring_in_first      (ring_first[0]),
    .ring_in_data       (ring_data[0]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_first     (ring_first[1]),
    .ring_out_data      (ring_data[1]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  lrx_port u_port1 (
    .pclk_a             (pclk_a1),
    .pclk_b             (pclk_b1),
    .phy_rate_b         (phy_rate_b[1]),
    .rst_port_n         (rst_port_n[1]),
    .pcs_rx_data        (pcs_rx_data[1]),
    .pcs_rx_valid       (pcs_rx_valid[1]),
    .pcs_rx_restart     (pcs_rx_restart[1]),
    .nbr_tag_valid      (nbr_tag_valid[1]),
    .nbr_tag            (nbr_tag[1]),
    .nbr_match_valid    (nbr_match_valid[1]),
    .nbr_match_tag      (nbr_match_tag[1]),
    .nbr_credit_slots   (nbr_credit_slots[1]),
    .nbr_credit_restart (nbr_credit_restart[1]),
    .qw_clk             (qw_clk[1]),
    .q_wen              (q_wen[1]),
    .q_waddr            (q_waddr[1]),
    .q_wdata            (q_wdata[1]),
    .q_wptr_gray        (q_wptr_gray[1]),
    .q_port_halt        (q_port_halt[1]),
    .q_port_clear       (q_port_clear[1]),
    .q_region           (q_region[1]),
    .q_rptr_gray        (q_rptr_gray[1]),
    .q_fab_req          (q_fab_req[1]),
    .q_fab_ack          (q_fab_ack[1]),
    .q_fab_clear        (q_fab_clear[1]),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd1),
    .ring_in_valid      (ring_valid[1]),
    .ring_in_first      (ring_first[1]),
    .ring_in_data       (ring_data[1]),
    .ring_out_valid     (ring_valid[2]),
    .ring_out_first     (ring_first[2]),
    .ring_out_data      (ring_data[2]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2])
  );

  lrx_port u_port2 (
    .pclk_a             (pclk_a2),
    .pclk_b             (pclk_b2),
    .phy_rate_b         (phy_rate_b[2]),
    .rst_port_n         (rst_port_n[2]),
    .pcs_rx_data        (pcs_rx_data[2]),
    .pcs_rx_valid       (pcs_rx_valid[2]),
    .pcs_rx_restart     (pcs_rx_restart[2]),
    .nbr_tag_valid      (nbr_tag_valid[2]),
    .nbr_tag            (nbr_tag[2]),
    .nbr_match_valid    (nbr_match_valid[2]),
    .nbr_match_tag      (nbr_match_tag[2]),
    .nbr_credit_slots   (nbr_credit_slots[2]),
    .nbr_credit_restart (nbr_credit_restart[2]),
    .qw_clk             (qw_clk[2]),
    .q_wen              (q_wen[2]),
    .q_waddr            (q_waddr[2]),
    .q_wdata            (q_wdata[2]),
    .q_wptr_gray        (q_wptr_gray[2]),
    .q_port_halt        (q_port_halt[2]),
    .q_port_clear       (q_port_clear[2]),
    .q_region           (q_region[2]),
    .q_rptr_gray        (q_rptr_gray[2]),
    .q_fab_req          (q_fab_req[2]),
    .q_fab_ack          (q_fab_ack[2]),
    .q_fab_clear        (q_fab_clear[2]),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd2),
    .ring_in_valid      (ring_valid[2]),
    .ring_in_first      (ring_first[2]),
    .ring_in_data       (ring_data[2]),
    .ring_out_valid     (ring_valid[3]),
    .ring_out_first     (ring_first[3]),
    .ring_out_data      (ring_data[3]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  lrx_port u_port3 (
    .pclk_a             (pclk_a3),
    .pclk_b             (pclk_b3),
    .phy_rate_b         (phy_rate_b[3]),
    .rst_port_n         (rst_port_n[3]),
    .pcs_rx_data        (pcs_rx_data[3]),
    .pcs_rx_valid       (pcs_rx_valid[3]),
    .pcs_rx_restart     (pcs_rx_restart[3]),
    .nbr_tag_valid      (nbr_tag_valid[3]),
    .nbr_tag            (nbr_tag[3]),
    .nbr_match_valid    (nbr_match_valid[3]),
    .nbr_match_tag      (nbr_match_tag[3]),
    .nbr_credit_slots   (nbr_credit_slots[3]),
    .nbr_credit_restart (nbr_credit_restart[3]),
    .qw_clk             (qw_clk[3]),
    .q_wen              (q_wen[3]),
    .q_waddr            (q_waddr[3]),
    .q_wdata            (q_wdata[3]),
    .q_wptr_gray        (q_wptr_gray[3]),
    .q_port_halt        (q_port_halt[3]),
    .q_port_clear       (q_port_clear[3]),
    .q_region           (q_region[3]),
    .q_rptr_gray        (q_rptr_gray[3]),
    .q_fab_req          (q_fab_req[3]),
    .q_fab_ack          (q_fab_ack[3]),
    .q_fab_clear        (q_fab_clear[3]),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd3),
    .ring_in_valid      (ring_valid[3]),
    .ring_in_first      (ring_first[3]),
    .ring_in_data       (ring_data[3]),
    .ring_out_valid     (ring_valid[4]),
    .ring_out_first     (ring_first[4]),
    .ring_out_data      (ring_data[4]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4])
  );

  lrx_port u_port4 (
    .pclk_a             (pclk_a4),
    .pclk_b             (pclk_b4),
    .phy_rate_b         (phy_rate_b[4]),
    .rst_port_n         (rst_port_n[4]),
    .pcs_rx_data        (pcs_rx_data[4]),
    .pcs_rx_valid       (pcs_rx_valid[4]),
    .pcs_rx_restart     (pcs_rx_restart[4]),
    .nbr_tag_valid      (nbr_tag_valid[4]),
    .nbr_tag            (nbr_tag[4]),
    .nbr_match_valid    (nbr_match_valid[4]),
    .nbr_match_tag      (nbr_match_tag[4]),
    .nbr_credit_slots   (nbr_credit_slots[4]),
    .nbr_credit_restart (nbr_credit_restart[4]),
    .qw_clk             (qw_clk[4]),
    .q_wen              (q_wen[4]),
    .q_waddr            (q_waddr[4]),
    .q_wdata            (q_wdata[4]),
    .q_wptr_gray        (q_wptr_gray[4]),
    .q_port_halt        (q_port_halt[4]),
    .q_port_clear       (q_port_clear[4]),
    .q_region           (q_region[4]),
    .q_rptr_gray        (q_rptr_gray[4]),
    .q_fab_req          (q_fab_req[4]),
    .q_fab_ack          (q_fab_ack[4]),
    .q_fab_clear        (q_fab_clear[4]),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd4),
    .ring_in_valid      (ring_valid[4]),
    .ring_in_first      (ring_first[4]),
    .ring_in_data       (ring_data[4]),
    .ring_out_valid     (ring_valid[5]),
    .ring_out_first     (ring_first[5]),
    .ring_out_data      (ring_data[5]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[4]),
    .scan_out           (scan_chain[5])
  );

  lrx_port u_port5 (
    .pclk_a             (pclk_a5),
    .pclk_b             (pclk_b5),
    .phy_rate_b         (phy_rate_b[5]),
    .rst_port_n         (rst_port_n[5]),
    .pcs_rx_data        (pcs_rx_data[5]),
    .pcs_rx_valid       (pcs_rx_valid[5]),
    .pcs_rx_restart     (pcs_rx_restart[5]),
    .nbr_tag_valid      (nbr_tag_valid[5]),
    .nbr_tag            (nbr_tag[5]),
    .nbr_match_valid    (nbr_match_valid[5]),
    .nbr_match_tag      (nbr_match_tag[5]),
    .nbr_credit_slots   (nbr_credit_slots[5]),
    .nbr_credit_restart (nbr_credit_restart[5]),
    .qw_clk             (qw_clk[5]),
    .q_wen              (q_wen[5]),
    .q_waddr            (q_waddr[5]),
    .q_wdata            (q_wdata[5]),
    .q_wptr_gray        (q_wptr_gray[5]),
    .q_port_halt        (q_port_halt[5]),
    .q_port_clear       (q_port_clear[5]),
    .q_region           (q_region[5]),
    .q_rptr_gray        (q_rptr_gray[5]),
    .q_fab_req          (q_fab_req[5]),
    .q_fab_ack          (q_fab_ack[5]),
    .q_fab_clear        (q_fab_clear[5]),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd5),
    .ring_in_valid      (ring_valid[5]),
    .ring_in_first      (ring_first[5]),
    .ring_in_data       (ring_data[5]),
    .ring_out_valid     (ring_valid[6]),
    .ring_out_first     (ring_first[6]),
    .ring_out_data      (ring_data[6]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[5]),
    .scan_out           (scan_chain[6])
  );

  lrx_port u_port6 (
    .pclk_a             (pclk_a6),
    .pclk_b             (pclk_b6),
    .phy_rate_b         (phy_rate_b[6]),
    .rst_port_n         (rst_port_n[6]),
    .pcs_rx_data        (pcs_rx_data[6]),
    .pcs_rx_valid       (pcs_rx_valid[6]),
    .pcs_rx_restart     (pcs_rx_restart[6]),
    .nbr_tag_valid      (nbr_tag_valid[6]),
    .nbr_tag            (nbr_tag[6]),
    .nbr_match_valid    (nbr_match_valid[6]),
    .nbr_match_tag      (nbr_match_tag[6]),
    .nbr_credit_slots   (nbr_credit_slots[6]),
    .nbr_credit_restart (nbr_credit_restart[6]),
    .qw_clk             (qw_clk[6]),
    .q_wen              (q_wen[6]),
    .q_waddr            (q_waddr[6]),
    .q_wdata            (q_wdata[6]),
    .q_wptr_gray        (q_wptr_gray[6]),
    .q_port_halt        (q_port_halt[6]),
    .q_port_clear       (q_port_clear[6]),
    .q_region           (q_region[6]),
    .q_rptr_gray        (q_rptr_gray[6]),
    .q_fab_req          (q_fab_req[6]),
    .q_fab_ack          (q_fab_ack[6]),
    .q_fab_clear        (q_fab_clear[6]),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd6),
    .ring_in_valid      (ring_valid[6]),
    .ring_in_first      (ring_first[6]),
    .ring_in_data       (ring_data[6]),
    .ring_out_valid     (ring_valid[7]),
    .ring_out_first     (ring_first[7]),
    .ring_out_data      (ring_data[7]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[6]),
    .scan_out           (scan_chain[7])
  );

  lrx_port u_port7 (
    .pclk_a             (pclk_a7),
    .pclk_b             (pclk_b7),
    .phy_rate_b         (phy_rate_b[7]),
    .rst_port_n         (rst_port_n[7]),
    .pcs_rx_data        (pcs_rx_data[7]),
    .pcs_rx_valid       (pcs_rx_valid[7]),
    .pcs_rx_restart     (pcs_rx_restart[7]),
    .nbr_tag_valid      (nbr_tag_valid[7]),
    .nbr_tag            (nbr_tag[7]),
    .nbr_match_valid    (nbr_match_valid[7]),
    .nbr_match_tag      (nbr_match_tag[7]),
    .nbr_credit_slots   (nbr_credit_slots[7]),
    .nbr_credit_restart (nbr_credit_restart[7]),
    .qw_clk             (qw_clk[7]),
    .q_wen              (q_wen[7]),
    .q_waddr            (q_waddr[7]),
    .q_wdata            (q_wdata[7]),
    .q_wptr_gray        (q_wptr_gray[7]),
    .q_port_halt        (q_port_halt[7]),
    .q_port_clear       (q_port_clear[7]),
    .q_region           (q_region[7]),
    .q_rptr_gray        (q_rptr_gray[7]),
    .q_fab_req          (q_fab_req[7]),
    .q_fab_ack          (q_fab_ack[7]),
    .q_fab_clear        (q_fab_clear[7]),
    .rclk               (rclk),
    .rst_ring_n         (rst_ring_n),
    .port_id            (3'd7),
    .ring_in_valid      (ring_valid[7]),
    .ring_in_first      (ring_first[7]),
    .ring_in_data       (ring_data[7]),
    .ring_out_valid     (ring_valid[8]),
    .ring_out_first     (ring_first[8]),
    .ring_out_data      (ring_data[8]),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[7]),
    .scan_out           (scan_chain[8])
  );

  // queues
  lrx_queue u_queue0 (
    .fclk         (fclk_root),
    .fab_reset    (fab_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .qw_clk       (qw_clk[0]),
    .q_wen        (q_wen[0]),
    .q_waddr      (q_waddr[0]),
    .q_wdata      (q_wdata[0]),
    .q_wptr_gray  (q_wptr_gray[0]),
    .q_port_halt  (q_port_halt[0]),
    .q_port_clear (q_port_clear[0]),
    .q_region     (q_region[0]),
    .q_rptr_gray  (q_rptr_gray[0]),
    .q_fab_req    (q_fab_req[0]),
    .q_fab_ack    (q_fab_ack[0]),
    .q_fab_clear  (q_fab_clear[0]),
    .eg_valid     (eg_valid[0]),
    .eg_ready     (eg_ready[0]),
    .eg_data      (eg_data[0]),
    .eg_channel   (eg_channel[0]),
    .eg_restart   (eg_restart[0]),
    .queue_run    (queue_run[0])
  );

  lrx_queue u_queue1 (
    .fclk         (fclk_root),
    .fab_reset    (fab_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .qw_clk       (qw_clk[1]),
    .q_wen        (q_wen[1]),
    .q_waddr      (q_waddr[1]),
    .q_wdata      (q_wdata[1]),
    .q_wptr_gray  (q_wptr_gray[1]),
    .q_port_halt  (q_port_halt[1]),
    .q_port_clear (q_port_clear[1]),
    .q_region     (q_region[1]),
    .q_rptr_gray  (q_rptr_gray[1]),
    .q_fab_req    (q_fab_req[1]),
    .q_fab_ack    (q_fab_ack[1]),
    .q_fab_clear  (q_fab_clear[1]),
    .eg_valid     (eg_valid[1]),
    .eg_ready     (eg_ready[1]),
    .eg_data      (eg_data[1]),
    .eg_channel   (eg_channel[1]),
    .eg_restart   (eg_restart[1]),
    .queue_run    (queue_run[1])
  );

  lrx_queue u_queue2 (
    .fclk         (fclk_root),
    .fab_reset    (fab_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .qw_clk       (qw_clk[2]),
    .q_wen        (q_wen[2]),
    .q_waddr      (q_waddr[2]),
    .q_wdata      (q_wdata[2]),
    .q_wptr_gray  (q_wptr_gray[2]),
    .q_port_halt  (q_port_halt[2]),
    .q_port_clear (q_port_clear[2]),
    .q_region     (q_region[2]),
    .q_rptr_gray  (q_rptr_gray[2]),
    .q_fab_req    (q_fab_req[2]),
    .q_fab_ack    (q_fab_ack[2]),
    .q_fab_clear  (q_fab_clear[2]),
    .eg_valid     (eg_valid[2]),
    .eg_ready     (eg_ready[2]),
    .eg_data      (eg_data[2]),
    .eg_channel   (eg_channel[2]),
    .eg_restart   (eg_restart[2]),
    .queue_run    (queue_run[2])
  );

  lrx_queue u_queue3 (
    .fclk         (fclk_root),
    .fab_reset    (fab_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .qw_clk       (qw_clk[3]),
    .q_wen        (q_wen[3]),
    .q_waddr      (q_waddr[3]),
    .q_wdata      (q_wdata[3]),
    .q_wptr_gray  (q_wptr_gray[3]),
    .q_port_halt  (q_port_halt[3]),
    .q_port_clear (q_port_clear[3]),
    .q_region     (q_region[3]),
    .q_rptr_gray  (q_rptr_gray[3]),
    .q_fab_req    (q_fab_req[3]),
    .q_fab_ack    (q_fab_ack[3]),
    .q_fab_clear  (q_fab_clear[3]),
    .eg_valid     (eg_valid[3]),
    .eg_ready     (eg_ready[3]),
    .eg_data      (eg_data[3]),
    .eg_channel   (eg_channel[3]),
    .eg_restart   (eg_restart[3]),
    .queue_run    (queue_run[3])
  );

  lrx_queue u_queue4 (
    .fclk         (fclk_root),
    .fab_reset    (fab_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .qw_clk       (qw_clk[4]),
    .q_wen        (q_wen[4]),
    .q_waddr      (q_waddr[4]),
    .q_wdata      (q_wdata[4]),
    .q_wptr_gray  (q_wptr_gray[4]),
    .q_port_halt  (q_port_halt[4]),
    .q_port_clear (q_port_clear[4]),
    .q_region     (q_region[4]),
    .q_rptr_gray  (q_rptr_gray[4]),
    .q_fab_req    (q_fab_req[4]),
    .q_fab_ack    (q_fab_ack[4]),
    .q_fab_clear  (q_fab_clear[4]),
    .eg_valid     (eg_valid[4]),
    .eg_ready     (eg_ready[4]),
    .eg_data      (eg_data[4]),
    .eg_channel   (eg_channel[4]),
    .eg_restart   (eg_restart[4]),
    .queue_run    (queue_run[4])
  );

  lrx_queue u_queue5 (
    .fclk         (fclk_root),
    .fab_reset    (fab_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .qw_clk       (qw_clk[5]),
    .q_wen        (q_wen[5]),
    .q_waddr      (q_waddr[5]),
    .q_wdata      (q_wdata[5]),
    .q_wptr_gray  (q_wptr_gray[5]),
    .q_port_halt  (q_port_halt[5]),
    .q_port_clear (q_port_clear[5]),
    .q_region     (q_region[5]),
    .q_rptr_gray  (q_rptr_gray[5]),
    .q_fab_req    (q_fab_req[5]),
    .q_fab_ack    (q_fab_ack[5]),
    .q_fab_clear  (q_fab_clear[5]),
    .eg_valid     (eg_valid[5]),
    .eg_ready     (eg_ready[5]),
    .eg_data      (eg_data[5]),
    .eg_channel   (eg_channel[5]),
    .eg_restart   (eg_restart[5]),
    .queue_run    (queue_run[5])
  );

  lrx_queue u_queue6 (
    .fclk         (fclk_root),
    .fab_reset    (fab_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .qw_clk       (qw_clk[6]),
    .q_wen        (q_wen[6]),
    .q_waddr      (q_waddr[6]),
    .q_wdata      (q_wdata[6]),
    .q_wptr_gray  (q_wptr_gray[6]),
    .q_port_halt  (q_port_halt[6]),
    .q_port_clear (q_port_clear[6]),
    .q_region     (q_region[6]),
    .q_rptr_gray  (q_rptr_gray[6]),
    .q_fab_req    (q_fab_req[6]),
    .q_fab_ack    (q_fab_ack[6]),
    .q_fab_clear  (q_fab_clear[6]),
    .eg_valid     (eg_valid[6]),
    .eg_ready     (eg_ready[6]),
    .eg_data      (eg_data[6]),
    .eg_channel   (eg_channel[6]),
    .eg_restart   (eg_restart[6]),
    .queue_run    (queue_run[6])
  );

  lrx_queue u_queue7 (
    .fclk         (fclk_root),
    .fab_reset    (fab_reset),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .qw_clk       (qw_clk[7]),
    .q_wen        (q_wen[7]),
    .q_waddr      (q_waddr[7]),
    .q_wdata      (q_wdata[7]),
    .q_wptr_gray  (q_wptr_gray[7]),
    .q_port_halt  (q_port_halt[7]),
    .q_port_clear (q_port_clear[7]),
    .q_region     (q_region[7]),
    .q_rptr_gray  (q_rptr_gray[7]),
    .q_fab_req    (q_fab_req[7]),
    .q_fab_ack    (q_fab_ack[7]),
    .q_fab_clear  (q_fab_clear[7]),
    .eg_valid     (eg_valid[7]),
    .eg_ready     (eg_ready[7]),
    .eg_data      (eg_data[7]),
    .eg_channel   (eg_channel[7]),
    .eg_restart   (eg_restart[7]),
    .queue_run    (queue_run[7])
  );

endmodule
