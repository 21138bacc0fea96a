module lrx_channel_packer
  import lrx_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [SLOTS-1:0][SLOT_BITS-1:0] window,
  input  logic [SLOTS-1:0]                window_put,
  input  logic [SLOTS-1:0]                window_keep,
  input  logic                            row_done,
  input  logic                            row_flush,
  output logic                            row_valid,
  output logic [WORD_BITS-1:0]            row_data
);

  logic [SLOTS-1:0][SLOT_BITS-1:0] partial;
  logic [SLOTS-1:0][SLOT_BITS-1:0] partial_next;
  logic                            partial_clk;

  // full row from the partial slots and the window, padded row with idle slots
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (window_keep[j]) begin
        row_data[SLOT_BITS*j +: SLOT_BITS] = partial[j];
      end else if (row_flush) begin
        row_data[SLOT_BITS*j +: SLOT_BITS] = '0;
      end else begin
        row_data[SLOT_BITS*j +: SLOT_BITS] = window[j];
      end
      partial_next[j] = window_put[j] ? window[j] : partial[j];
    end
  end

  assign row_valid = row_done || row_flush;

  // partial row
  lrx_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (|window_put),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

endmodule
