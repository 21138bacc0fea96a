module lrx_event_toggle #(
  parameter int EVENTS = 6
) (
  input  logic              clk,
  input  logic              toggle_reset,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [EVENTS-1:0] event_toggle
);

  logic [EVENTS-1:0] pending;
  logic [3:0]        holdoff;
  logic              send;

  // a toggle changes at most once in 16 port cycles, longer than an rclk
  // period, so the ring side never misses a change between two samples
  assign send = holdoff == '0 && pending != '0;

  // Events waiting out the hold-off are kept through a port reset, which
  // clears only their sources, so they still reach STATUS.
  always_ff @(posedge clk) begin
    if (toggle_reset) begin
      pending <= '0;
      holdoff <= '0;
    end else begin
      if (send) begin
        pending <= event_pulse;
        holdoff <= 4'd15;
      end else begin
        pending <= pending | event_pulse;
        if (holdoff != '0) begin
          holdoff <= holdoff - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (toggle_reset) begin
      event_toggle <= '0;
    end else if (send) begin
      event_toggle <= event_toggle ^ pending;
    end
  end

endmodule
