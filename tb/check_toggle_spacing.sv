`timescale 1ns / 1ps

module check_toggle_spacing (
  input logic       clk,
  input logic       toggle_reset,
  input logic [5:0] event_toggle
);

  import lrx_tb_pkg::*;

  logic [5:0] last_toggle;
  int         cycles_since = 16;
  bit         armed = 0;

  // The ring node samples the toggles on rclk, so two changes must be at least
  // 16 port cycles apart, longer than an rclk period in either rate.
  always @(posedge clk) begin
    if (toggle_reset || $isunknown(event_toggle)) begin
      armed = 0;
    end else if (armed && event_toggle != last_toggle) begin
      if (cycles_since < 16)
        fail($sformatf("%m: event_toggle changed %0d port cycles after its last change", cycles_since));
      cycles_since = 0;
    end
    if (cycles_since < 16)
      cycles_since++;
    last_toggle = event_toggle;
    armed = armed || !(toggle_reset || $isunknown(event_toggle));
  end

endmodule

bind lrx_event_toggle check_toggle_spacing u_check_toggle_spacing (
  .clk          (clk),
  .toggle_reset (toggle_reset),
  .event_toggle (event_toggle)
);
