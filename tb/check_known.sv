`timescale 1ns/1ps

module check_known #(
  parameter int    WIDTH = 1,
  parameter string NAME = "signal"
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  int samples = 0;
  int unknown = 0;

  always @(posedge clk) begin
    if (enable) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          $display("CHECK UNKNOWN %s %0.3f %b", NAME, $realtime, value);
        end
        unknown++;
      end
    end
  end

  task automatic report();
    $display("CHECK SAMPLES %s %0d %0d", NAME, samples, unknown);
  endtask

endmodule
