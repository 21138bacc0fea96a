`timescale 1ns/1ps

module check_pulses #(
  parameter string NAME = "clock",
  parameter int    PORT = 0
) (
  input logic    clk,
  input logic    judge,
  input logic    rate_b,
  input var realtime last_change,
  input var realtime window
);

  localparam int STEADY_A = 0;
  localparam int STEADY_B = 1;
  localparam int SWITCH = 2;

  realtime last_edge = -1.0;
  logic    last_value = 1'bx;
  int      count[3][2];
  realtime narrowest[3][2];
  realtime narrowest_at[3][2];
  realtime widest[3][2];
  int      unknown = 0;
  realtime unknown_at = 0.0;
  int      segment_pulses = 0;
  int      empty_segments = 0;
  realtime segment_start = 0.0;

  initial begin
    for (int kind = 0; kind < 3; kind++) begin
      for (int level = 0; level < 2; level++) begin
        count[kind][level] = 0;
        narrowest[kind][level] = 1.0e9;
        narrowest_at[kind][level] = 0.0;
        widest[kind][level] = 0.0;
      end
    end
  end

  // a pulse ends at every change of the net
  always @(clk) begin
    realtime now;
    realtime width;
    int      kind;
    int      level;
    now = $realtime;
    if (judge && (clk !== 1'b0 && clk !== 1'b1)) begin
      if (unknown == 0) begin
        unknown_at = now;
      end
      unknown++;
    end
    if (judge && last_edge >= 0.0 && (last_value === 1'b0 || last_value === 1'b1)) begin
      width = now - last_edge;
      level = last_value === 1'b1;
      if (last_edge < last_change + window && now >= last_change) begin
        kind = SWITCH;
      end else begin
        kind = rate_b ? STEADY_B : STEADY_A;
        segment_pulses++;
      end
      count[kind][level]++;
      if (width < narrowest[kind][level]) begin
        narrowest[kind][level] = width;
        narrowest_at[kind][level] = now;
      end
      if (width > widest[kind][level]) begin
        widest[kind][level] = width;
      end
    end
    last_edge = now;
    last_value = clk;
  end

  // a stretch between two rate changes must carry steady pulses
  always @(last_change) begin
    if (judge && segment_start > 0.0 && segment_pulses == 0) begin
      empty_segments++;
    end
    segment_pulses = 0;
    segment_start = last_change;
  end

  task automatic report();
    string kinds[3] = '{"steady_a", "steady_b", "switch"};
    string levels[2] = '{"low", "high"};
    for (int kind = 0; kind < 3; kind++) begin
      for (int level = 1; level >= 0; level--) begin
        $display("CHECK PULSES %0d %s %s %s %0d %0.1f %0.3f %0.1f", PORT, NAME, kinds[kind], levels[level],
                 count[kind][level], narrowest[kind][level] * 1000.0, narrowest_at[kind][level],
                 widest[kind][level] * 1000.0);
      end
    end
    $display("CHECK UNKNOWN_CLOCK %0d %s %0d %0.3f", PORT, NAME, unknown, unknown_at);
    $display("CHECK EMPTY_SEGMENTS %0d %s %0d", PORT, NAME, empty_segments);
  endtask

endmodule
