`timescale 1ns/1ps

module check_overlap #(
  parameter int PORT = 0
) (
  input logic gated_a,
  input logic gated_b,
  input logic judge
);

  int      overlaps = 0;
  realtime overlap_at = 0.0;

  always @(gated_a or gated_b) begin
    if (judge && gated_a === 1'b1 && gated_b === 1'b1) begin
      if (overlaps == 0) begin
        overlap_at = $realtime;
      end
      overlaps++;
    end
  end

  task automatic report();
    $display("CHECK OVERLAP %0d %0d %0.3f", PORT, overlaps, overlap_at);
  endtask

endmodule
