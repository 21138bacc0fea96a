module lrx_port
  import lrx_pkg::*;
#(
  parameter int MATCH_ENTRIES = 64
) (
  // port clocks and rate
  input  logic                  pclk_a,
  input  logic                  pclk_b,
  input  logic                  phy_rate_b,
  input  logic                  rst_port_n,

  // PCS receive
  input  logic [255:0]          pcs_rx_data,
  input  logic                  pcs_rx_valid,
  input  logic                  pcs_rx_restart,

  // transmit neighbor
  input  logic                  nbr_tag_valid,
  input  logic [7:0]            nbr_tag,
  output logic [1:0]            nbr_match_valid,
  output logic [1:0][7:0]       nbr_match_tag,
  output logic [2:0][5:0]       nbr_credit_slots,
  output logic                  nbr_credit_restart,

  // queue write towards the top
  output logic                  qw_clk,
  output logic                  q_wen,
  output logic [6:0]            q_waddr,
  output logic [255:0]          q_wdata,
  output logic [2:0][7:0]       q_wptr_gray,
  output logic                  q_port_halt,
  output logic                  q_port_clear,
  output logic [2:0][4:0]       q_region,

  // queue read side, fclk domain
  input  logic [2:0][7:0]       q_rptr_gray,
  input  logic                  q_fab_req,
  input  logic                  q_fab_ack,
  input  logic                  q_fab_clear,

  // ring
  input  logic                  rclk,
  input  logic                  rst_ring_n,
  input  logic [2:0]            port_id,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_first,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_first,
  output logic [7:0]            ring_out_data,

  // test
  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);


  logic                                  port_clk;
  logic                                  port_reset;
  logic                                  ring_clk;
  logic                                  ring_reset;
  logic                                  toggle_reset;

  logic [WORD_BITS-1:0]                  in_data;
  logic                                  in_valid;
  logic                                  in_restart;

  logic [WORD_BITS-1:0]                  slot_data;
  logic                                  slot_word;
  logic [SLOTS-1:0]                      slot_valid;
  logic [SLOTS-1:0]                      slot_store;
  logic [SLOTS-1:0][1:0]                 slot_channel;
  logic [SLOTS-1:0]                      first_header;
  logic [SLOTS-1:0]                      second_header;
  logic [CHANNELS-1:0]                   open_stored;
  logic                                  slot_accept;

  logic [WORD_BITS-1:0]                  decode_data;
  logic [SLOTS-1:0]                      decode_store;
  logic [SLOTS-1:0][1:0]                 decode_channel;
  logic [SLOTS-1:0][2:0]                 decode_rank;
  logic [CHANNELS-1:0][3:0]              store_count;
  logic [CHANNELS-1:0][3:0]              receive_count;
  logic [CHANNELS-1:0][3:0]              refund_count;
  logic [CHANNELS-1:0]                   decode_open;
  logic                                  decode_accept;
  logic [1:0]                            response_valid;
  logic [1:0][TAG_BITS-1:0]              response_tag;
  logic                                  bad_type_event;
  logic                                  bad_length_event;

  logic [CHANNELS-1:0][SLOTS-1:0][SLOT_BITS-1:0] window;
  logic [CHANNELS-1:0][SLOTS-1:0]        window_put;
  logic [CHANNELS-1:0][SLOTS-1:0]        window_keep;
  logic [CHANNELS-1:0]                   row_done;
  logic [CHANNELS-1:0]                   row_flush;
  logic [CHANNELS-1:0][2:0]              pad_slots;
  logic [CHANNELS-1:0]                   row_valid;
  logic [CHANNELS-1:0][WORD_BITS-1:0]    row_data;
  logic                                  buffer_busy;

  logic                                  waiting;
  logic                                  accept;
  logic [CHANNELS-1:0][3:0]              reserve;
  logic                                  queue_run;
  logic                                  write_enable;
  logic                                  clear;
  logic                                  invalid_event;

  logic [7:0]                            mismatch_count_gray;
  logic [7:0]                            orphan_count_gray;
  logic                                  mismatch_event;
  logic                                  orphan_event;
  logic                                  overflow_event;
  logic [5:0]                            event_toggle;

  logic [CHANNELS-1:0][REGION_BITS-1:0]  config_region;
  logic                                  config_valid;
  logic                                  config_stable;
  logic                                  count_request;
  logic                                  count_request_seen;
  logic                                  count_clear;

  // clocks and resets
  lrx_clock_mux u_clock_mux (
    .pclk_a    (pclk_a),
    .pclk_b    (pclk_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rate_b    (phy_rate_b),
    .port_clk  (port_clk)
  );

  assign qw_clk = port_clk;

  lrx_reset_sync u_reset_port (
    .clk       (port_clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .reset     (port_reset)
  );

  // the status toggles and the events that wait for them follow the ring reset,
  // not the port reset, so that a port reset neither drops an event nor shows the
  // ring node a toggle edge that no event made
  lrx_reset_sync u_reset_ring_port (
    .clk       (port_clk),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (toggle_reset)
  );

  lrx_clock_select u_test_rclk (
    .clk0    (rclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  lrx_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // chains are stitched after placement
  assign scan_out = scan_in;

  // input register
  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pcs_rx_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    in_data <= pcs_rx_data;
    in_restart <= pcs_rx_restart;
  end

  // receive pipeline
  assign accept = queue_run && !waiting;

  lrx_delimiter u_delimiter (
    .clk           (port_clk),
    .reset         (port_reset),
    .scan_en       (scan_en),
    .word_data     (in_data),
    .word_valid    (in_valid),
    .word_restart  (in_restart),
    .waiting       (waiting),
    .accept        (accept),
    .slot_data     (slot_data),
    .slot_word     (slot_word),
    .slot_valid    (slot_valid),
    .slot_store    (slot_store),
    .slot_channel  (slot_channel),
    .first_header  (first_header),
    .second_header (second_header),
    .open_stored   (open_stored),
    .slot_accept   (slot_accept)
  );

  lrx_header_decode u_header_decode (
    .clk              (port_clk),
    .reset            (port_reset),
    .scan_en          (scan_en),
    .slot_data        (slot_data),
    .slot_word        (slot_word),
    .slot_valid       (slot_valid),
    .slot_store       (slot_store),
    .slot_channel     (slot_channel),
    .first_header     (first_header),
    .second_header    (second_header),
    .open_stored      (open_stored),
    .slot_accept      (slot_accept),
    .decode_data      (decode_data),
    .decode_store     (decode_store),
    .decode_channel   (decode_channel),
    .decode_rank      (decode_rank),
    .store_count      (store_count),
    .receive_count    (receive_count),
    .refund_count     (refund_count),
    .decode_open      (decode_open),
    .decode_accept    (decode_accept),
    .response_valid   (response_valid),
    .response_tag     (response_tag),
    .bad_type_event   (bad_type_event),
    .bad_length_event (bad_length_event)
  );

  lrx_aligner u_aligner (
    .clk            (port_clk),
    .reset          (port_reset),
    .scan_en        (scan_en),
    .clear          (clear),
    .decode_data    (decode_data),
    .decode_store   (decode_store),
    .decode_channel (decode_channel),
    .decode_rank    (decode_rank),
    .store_count    (store_count),
    .decode_open    (decode_open),
    .decode_accept  (decode_accept),
    .reserve        (reserve),
    .buffer_busy    (buffer_busy),
    .window         (window),
    .window_put     (window_put),
    .window_keep    (window_keep),
    .row_done       (row_done),
    .row_flush      (row_flush),
    .pad_slots      (pad_slots)
  );

  lrx_channel_packer u_packer0 (
    .clk         (port_clk),
    .scan_en     (scan_en),
    .window      (window[0]),
    .window_put  (window_put[0]),
    .window_keep (window_keep[0]),
    .row_done    (row_done[0]),
    .row_flush   (row_flush[0]),
    .row_valid   (row_valid[0]),
    .row_data    (row_data[0])
  );

  lrx_channel_packer u_packer1 (
    .clk         (port_clk),
    .scan_en     (scan_en),
    .window      (window[1]),
    .window_put  (window_put[1]),
    .window_keep (window_keep[1]),
    .row_done    (row_done[1]),
    .row_flush   (row_flush[1]),
    .row_valid   (row_valid[1]),
    .row_data    (row_data[1])
  );

  lrx_channel_packer u_packer2 (
    .clk         (port_clk),
    .scan_en     (scan_en),
    .window      (window[2]),
    .window_put  (window_put[2]),
    .window_keep (window_keep[2]),
    .row_done    (row_done[2]),
    .row_flush   (row_flush[2]),
    .row_valid   (row_valid[2]),
    .row_data    (row_data[2])
  );

  lrx_queue_write u_queue_write (
    .clk          (port_clk),
    .reset        (port_reset),
    .scan_en      (scan_en),
    .clear        (clear),
    .write_enable (write_enable),
    .region       (q_region),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .buffer_busy  (buffer_busy),
    .q_wen        (q_wen),
    .q_waddr      (q_waddr),
    .q_wdata      (q_wdata),
    .q_wptr_gray  (q_wptr_gray)
  );

  // queue restart and region
  lrx_queue_port_control u_queue_port_control (
    .clk           (port_clk),
    .reset         (port_reset),
    .q_fab_req     (q_fab_req),
    .q_fab_ack     (q_fab_ack),
    .q_fab_clear   (q_fab_clear),
    .config_stable (config_stable),
    .config_valid  (config_valid),
    .config_region (config_region),
    .q_port_halt   (q_port_halt),
    .q_port_clear  (q_port_clear),
    .q_region      (q_region),
    .queue_run     (queue_run),
    .write_enable  (write_enable),
    .clear         (clear),
    .invalid_event (invalid_event)
  );

  // credit towards the neighbor
  lrx_credit u_credit (
    .clk           (port_clk),
    .reset         (port_reset),
    .restart_word  (in_valid && in_restart),
    .accept        (decode_accept),
    .run           (write_enable),
    .receive_count (receive_count),
    .refund_count  (refund_count),
    .pad_slots     (pad_slots),
    .region        (q_region),
    .q_rptr_gray   (q_rptr_gray),
    .waiting       (waiting),
    .reserve       (reserve),
    .credit_slots  (nbr_credit_slots)
  );

  assign nbr_credit_restart = waiting;

  // The error counts' Gray copies clear at once only at a port reset while the
  // ring node's count request is seen high. The node reads held codes from the
  // request until it has seen this copy of it fall.
  lrx_sync u_sync_count_request (
    .clk (port_clk),
    .d   (count_request),
    .q   (count_request_seen)
  );

  assign count_clear = port_reset && count_request_seen;

  // response tags
  lrx_response_matcher #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_response_matcher (
    .clk                 (port_clk),
    .reset               (port_reset),
    .count_clear         (count_clear),
    .scan_en             (scan_en),
    .tag_valid_pin       (nbr_tag_valid),
    .credit_restart      (waiting),
    .tag_pin             (nbr_tag),
    .response_valid      (response_valid),
    .response_tag        (response_tag),
    .match_valid         (nbr_match_valid),
    .match_tag           (nbr_match_tag),
    .mismatch_count_gray (mismatch_count_gray),
    .orphan_count_gray   (orphan_count_gray),
    .mismatch_event      (mismatch_event),
    .orphan_event        (orphan_event),
    .overflow_event      (overflow_event)
  );

  // status events towards the ring
  lrx_event_toggle #(
    .EVENTS (6)
  ) u_event_toggle (
    .clk          (port_clk),
    .toggle_reset (toggle_reset),
    .event_pulse  ({invalid_event, bad_length_event, bad_type_event, overflow_event, orphan_event, mismatch_event}),
    .event_toggle (event_toggle)
  );

  // ring
  lrx_ring_node u_ring_node (
    .clk                 (ring_clk),
    .reset               (ring_reset),
    .port_id             (port_id),
    .ring_in_valid       (ring_in_valid),
    .ring_in_first       (ring_in_first),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_first      (ring_out_first),
    .ring_out_data       (ring_out_data),
    .mismatch_count_gray (mismatch_count_gray),
    .orphan_count_gray   (orphan_count_gray),
    .event_toggle        (event_toggle),
    .config_region       (config_region),
    .config_valid        (config_valid),
    .config_stable       (config_stable),
    .count_request       (count_request),
    .count_ack           (count_request_seen)
  );

endmodule
