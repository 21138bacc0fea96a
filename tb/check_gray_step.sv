`timescale 1ns / 1ps

module check_gray_step (
  input logic       clk,
  input logic       clear,
  input logic [7:0] count_gray
);

  import lrx_tb_pkg::*;

  logic [7:0] last_gray;
  logic       last_clear;
  bit         armed = 0;

  // The ring node samples the code in its own clock, so the code must move
  // by one bit a cycle except where the clear is allowed to zero it.
  always @(posedge clk) begin
    if (armed && !last_clear && !$isunknown(count_gray) && $countones(count_gray ^ last_gray) > 1)
      fail($sformatf("%m: count_gray went from %02h to %02h in one clk cycle", last_gray, count_gray));
    last_gray = count_gray;
    last_clear = clear;
    armed = !$isunknown({count_gray, clear});
  end

endmodule

bind lrx_event_count check_gray_step u_check_gray_step (
  .clk        (clk),
  .clear      (clear),
  .count_gray (count_gray)
);
