module lrx_port #(
  parameter int MATCH_ENTRIES = 32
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

endmodule
