module lrx_clock_mux (
  input  logic pclk_a,
  input  logic pclk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rate_b,
  output logic port_clk
);

  logic clk_a;
  logic clk_b;
  logic rate_a_sync;
  logic rate_b_sync;
  logic enable_b_seen;
  logic enable_a_seen;
  logic enable_a;
  logic enable_b;
  logic gclk_a;
  logic gclk_b;
  logic gclk_any;

  // test clock at both inputs
  lrx_clock_select u_test_a (
    .clk0    (pclk_a),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_a)
  );

  lrx_clock_select u_test_b (
    .clk0    (pclk_b),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_b)
  );

  // side a
  lrx_sync u_sync_select_a (
    .clk (clk_a),
    .d   (rate_b),
    .q   (rate_a_sync)
  );

  lrx_sync u_sync_stopped_a (
    .clk (clk_a),
    .d   (enable_b),
    .q   (enable_b_seen)
  );

  // the enables have no reset: a reset that stopped both sides would also stop
  // port_clk for the whole port reset, so the port's reset synchronizer would
  // never take the reset in. a deselected side clears without waiting for the
  // other, so any start state settles to the selected side.
  always_ff @(posedge clk_a) begin
    enable_a <= !rate_a_sync && !enable_b_seen;
  end

  lrx_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (scan_en),
    .gated_clk   (gclk_a)
  );

  // side b
  lrx_sync u_sync_select_b (
    .clk (clk_b),
    .d   (rate_b),
    .q   (rate_b_sync)
  );

  lrx_sync u_sync_stopped_b (
    .clk (clk_b),
    .d   (enable_a),
    .q   (enable_a_seen)
  );

  always_ff @(posedge clk_b) begin
    enable_b <= rate_b_sync && !enable_a_seen;
  end

  lrx_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (scan_en),
    .gated_clk   (gclk_b)
  );

  // output
  lrx_clock_or u_or (
    .clk0    (gclk_a),
    .clk1    (gclk_b),
    .clk_out (gclk_any)
  );

  lrx_clock_select u_test_out (
    .clk0    (gclk_any),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (port_clk)
  );

endmodule
