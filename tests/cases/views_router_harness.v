module views_router_harness;
  wire [2047:0] pcs_rx_data;
  wire [143:0] nbr_credit_slots;
  wire [7:0] nbr_tag_valid;
  wire [2047:0] eg_data;
  wire [7:0] eg_ready;
  wire [7:0] eg_valid;
  wire [7:0] ring_in_data;
  wire [7:0] scan_in;
  wire [7:0] scan_out;
  wire pclk_a0;
  wire pclk_b7;
  wire fclk;
  wire rclk;
  wire ring_in_valid;
  wire ring_out_valid;

  // south edge
  BUFx2_ASAP7_75t_R u_pcs_first (.Y(pcs_rx_data[0]));
  BUFx2_ASAP7_75t_R u_pcs_last (.Y(pcs_rx_data[2047]));
  BUFx2_ASAP7_75t_R u_tag_valid (.Y(nbr_tag_valid[3]));
  BUFx2_ASAP7_75t_R u_credit_last (.A(nbr_credit_slots[143]));
  BUFx4_ASAP7_75t_R u_port_clock_first (.Y(pclk_a0));
  BUFx4_ASAP7_75t_R u_port_clock_last (.Y(pclk_b7));

  // north edge
  BUFx2_ASAP7_75t_R u_egress_first (.A(eg_data[0]));
  BUFx2_ASAP7_75t_R u_egress_last (.A(eg_data[2047]));
  BUFx2_ASAP7_75t_R u_egress_valid (.A(eg_valid[4]));
  BUFx2_ASAP7_75t_R u_egress_ready (.Y(eg_ready[7]));
  BUFx4_ASAP7_75t_R u_fabric_clock (.Y(fclk));

  // west edge
  BUFx2_ASAP7_75t_R u_ring_valid_in (.Y(ring_in_valid));
  BUFx2_ASAP7_75t_R u_ring_data_in (.Y(ring_in_data[7]));
  BUFx2_ASAP7_75t_R u_ring_valid_out (.A(ring_out_valid));
  BUFx4_ASAP7_75t_R u_ring_clock (.Y(rclk));
  BUFx2_ASAP7_75t_R u_scan_in_first (.Y(scan_in[0]));
  BUFx2_ASAP7_75t_R u_scan_out_last (.A(scan_out[7]));

  alewife_lrx u_block (
    .pcs_rx_data(pcs_rx_data),
    .nbr_credit_slots(nbr_credit_slots),
    .nbr_tag_valid(nbr_tag_valid),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .eg_valid(eg_valid),
    .ring_in_data(ring_in_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pclk_a0(pclk_a0),
    .pclk_b7(pclk_b7),
    .fclk(fclk),
    .rclk(rclk),
    .ring_in_valid(ring_in_valid),
    .ring_out_valid(ring_out_valid)
  );
endmodule
