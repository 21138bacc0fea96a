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

endmodule
