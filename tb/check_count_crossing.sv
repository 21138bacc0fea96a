`timescale 1ns / 1ps

// A model of the error counts' crossing from the port clock to the ring node.
// Each bit of a count's Gray code reaches the node's first synchronizer stage
// with its own delay, anywhere within the crossing's 0.9 ns bound, so a sample
// taken within 0.9 ns of a change may hold any mix of the old and the new code.
// Where the change moves more than one bit, the model writes into the first
// stage the mix that decodes farthest outside the two counts, as a skewed or
// metastable sample could resolve. A read that returns such a sample then shows
// a count that never existed, and the bench's range check on the read fails.
// The model reaches inside the ring node, so it runs only in the project's own
// bench (tools/run_bench.py), not in the sign-off bench.
module check_count_crossing (
  input logic       ring_clk,
  input logic [7:0] mismatch_count_gray,
  input logic [7:0] orphan_count_gray
);

  import lrx_tb_pkg::*;

  localparam realtime SKEW_NS = 0.9;

  realtime    edge_time = -1000.0;
  int         mixes = 0;
  int         changes_near_edges = 0;

  // each code before and after its latest change
  realtime    mismatch_change = -1000.0;
  logic [7:0] mismatch_before;
  logic [7:0] mismatch_last;
  realtime    orphan_change = -1000.0;
  logic [7:0] orphan_before;
  logic [7:0] orphan_last;

  function automatic logic [7:0] decode(logic [7:0] gray);
    logic [7:0] value;
    for (int i = 0; i < 8; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  // the mix of two codes whose count lies farthest outside them; the new
  // code itself where every mix is one of the two counts or between them
  function automatic logic [7:0] worst_mix(logic [7:0] old_code, logic [7:0] new_code);
    logic [7:0] differ;
    logic [7:0] mix;
    logic [7:0] best;
    int low;
    int high;
    int value;
    int distance;
    int best_distance;
    differ = old_code ^ new_code;
    low = decode(old_code) < decode(new_code) ? int'(decode(old_code)) : int'(decode(new_code));
    high = decode(old_code) < decode(new_code) ? int'(decode(new_code)) : int'(decode(old_code));
    best = new_code;
    best_distance = 0;
    for (int subset = 0; subset < 256; subset++) begin
      if ((8'(subset) & ~differ) != 8'h00)
        continue;
      mix = old_code ^ 8'(subset);
      value = int'(decode(mix));
      distance = value < low ? low - value : value > high ? value - high : 0;
      if (distance > best_distance) begin
        best = mix;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  task automatic mix_mismatch(logic [7:0] old_code, logic [7:0] new_code);
    logic [7:0] mix;
    mix = worst_mix(old_code, new_code);
    if (mix == new_code || mix == old_code)
      return;
    mixes++;
    $display("CROSSING %m %0.3f: MISMATCH_COUNT code %02h to %02h within %0.1f ns of an rclk edge, first stage takes %02h (count %0d)",
             $realtime, old_code, new_code, SKEW_NS, mix, decode(mix));
    force u_ring_node.u_sync_mismatch_count.stage1 = mix;
    #0.001;
    release u_ring_node.u_sync_mismatch_count.stage1;
  endtask

  task automatic mix_orphan(logic [7:0] old_code, logic [7:0] new_code);
    logic [7:0] mix;
    mix = worst_mix(old_code, new_code);
    if (mix == new_code || mix == old_code)
      return;
    mixes++;
    $display("CROSSING %m %0.3f: ORPHAN_COUNT code %02h to %02h within %0.1f ns of an rclk edge, first stage takes %02h (count %0d)",
             $realtime, old_code, new_code, SKEW_NS, mix, decode(mix));
    force u_ring_node.u_sync_orphan_count.stage1 = mix;
    #0.001;
    release u_ring_node.u_sync_orphan_count.stage1;
  endtask

  // a change just new_code an edge: the sample that the edge took is uncertain
  always @(mismatch_count_gray) begin
    mismatch_before = mismatch_last;
    mismatch_last = mismatch_count_gray;
    mismatch_change = $realtime;
    if (!$isunknown({mismatch_before, mismatch_last}) && $realtime - edge_time <= SKEW_NS) begin
      changes_near_edges++;
      mix_mismatch(mismatch_before, mismatch_last);
    end
  end

  always @(orphan_count_gray) begin
    orphan_before = orphan_last;
    orphan_last = orphan_count_gray;
    orphan_change = $realtime;
    if (!$isunknown({orphan_before, orphan_last}) && $realtime - edge_time <= SKEW_NS) begin
      changes_near_edges++;
      mix_orphan(orphan_before, orphan_last);
    end
  end

  // a change just old_code an edge: the sample that the edge takes is uncertain
  always @(posedge ring_clk) begin
    edge_time = $realtime;
    #0.001;
    if ($realtime - mismatch_change <= SKEW_NS && !$isunknown({mismatch_before, mismatch_last})) begin
      changes_near_edges++;
      mix_mismatch(mismatch_before, mismatch_last);
    end
    if ($realtime - orphan_change <= SKEW_NS && !$isunknown({orphan_before, orphan_last})) begin
      changes_near_edges++;
      mix_orphan(orphan_before, orphan_last);
    end
  end

  final begin
    $display("CROSSING %m: %0d changes within %0.1f ns of an rclk edge, %0d samples mixed", changes_near_edges,
             SKEW_NS, mixes);
    if ($test$plusargs("test=count_clear") && mixes == 0)
      $display("BENCH FAIL: %m mixed no sample, so the count_clear run did not put a one-step clear against an rclk edge");
  end

endmodule

bind lrx_port check_count_crossing u_check_count_crossing (
  .ring_clk            (ring_clk),
  .mismatch_count_gray (mismatch_count_gray),
  .orphan_count_gray   (orphan_count_gray)
);
