module lrx_response_matcher
  import lrx_pkg::*;
#(
  parameter int MATCH_ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     count_clear,
  input  logic                     scan_en,
  input  logic                     tag_valid_pin,
  input  logic                     credit_restart,
  input  logic [TAG_BITS-1:0]      tag_pin,
  input  logic [1:0]               response_valid,
  input  logic [1:0][TAG_BITS-1:0] response_tag,
  output logic [1:0]               match_valid,
  output logic [1:0][TAG_BITS-1:0] match_tag,
  output logic [7:0]               mismatch_count_gray,
  output logic [7:0]               orphan_count_gray,
  output logic                     mismatch_event,
  output logic                     orphan_event,
  output logic                     overflow_event
);

  localparam int COUNT_BITS = $clog2(MATCH_ENTRIES + 1);

  logic                                   tag_valid;
  logic [TAG_BITS-1:0]                    tag;
  logic [MATCH_ENTRIES-1:0][TAG_BITS-1:0] table_tag;
  logic [MATCH_ENTRIES-1:0]               entry_clk;
  logic [MATCH_ENTRIES-1:0]               head;
  logic [MATCH_ENTRIES-1:0]               head_second;
  logic [MATCH_ENTRIES-1:0]               tail;
  logic [COUNT_BITS-1:0]                  count;

  logic                                   push;
  logic [TAG_BITS-1:0]                    oldest;
  logic [TAG_BITS-1:0]                    next_oldest;
  logic                                   has_one;
  logic                                   has_two;
  logic                                   hit_first;
  logic                                   hit_second;
  logic                                   second_available;
  logic                                   second_equal;
  logic [1:0]                             mismatches;
  logic [1:0]                             orphans;

  // pin register
  // A tag that arrives while the port signals a restart was entered before the
  // neighbor saw the restart, and the neighbor has discarded it, so it is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= tag_valid_pin && !credit_restart;
    end
  end

  always_ff @(posedge clk) begin
    tag <= tag_pin;
  end

  // table write at the tail
  assign push = tag_valid && count != COUNT_BITS'(MATCH_ENTRIES);
  assign overflow_event = tag_valid && !push;

  for (genvar e = 0; e < MATCH_ENTRIES; e++) begin : g_entry
    lrx_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && tail[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [TAG_BITS-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= tag;
    end

    assign table_tag[e] = stored;
  end

  // compare with the two oldest entries
  assign head_second = {head[MATCH_ENTRIES-2:0], head[MATCH_ENTRIES-1]};
  assign has_one = count != '0;
  assign has_two = count > COUNT_BITS'(1);

  always_comb begin
    oldest = '0;
    next_oldest = '0;
    for (int e = 0; e < MATCH_ENTRIES; e++) begin
      if (head[e]) begin
        oldest = oldest | table_tag[e];
      end
      if (head_second[e]) begin
        next_oldest = next_oldest | table_tag[e];
      end
    end
  end

  assign hit_first = response_valid[0] && has_one && oldest == response_tag[0];
  assign second_available = hit_first ? has_two : has_one;
  assign second_equal = hit_first ? next_oldest == response_tag[1] : oldest == response_tag[1];
  assign hit_second = response_valid[1] && second_available && second_equal;

  assign mismatches = 2'(response_valid[0] && has_one && !hit_first)
                    + 2'(response_valid[1] && second_available && !second_equal);
  assign orphans = 2'(response_valid[0] && !has_one)
                 + 2'(response_valid[1] && !second_available);
  assign mismatch_event = mismatches != '0;
  assign orphan_event = orphans != '0;

  // head, tail and count
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= MATCH_ENTRIES'(1);
      tail <= MATCH_ENTRIES'(1);
      count <= '0;
    end else begin
      if (hit_first && hit_second) begin
        head <= {head[MATCH_ENTRIES-3:0], head[MATCH_ENTRIES-1:MATCH_ENTRIES-2]};
      end else if (hit_first || hit_second) begin
        head <= head_second;
      end
      if (push) begin
        tail <= {tail[MATCH_ENTRIES-2:0], tail[MATCH_ENTRIES-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(hit_first) - COUNT_BITS'(hit_second);
    end
  end

  // retired tags, older one in element 0
  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= '0;
    end else begin
      match_valid[0] <= hit_first || hit_second;
      match_valid[1] <= hit_first && hit_second;
    end
  end

  always_ff @(posedge clk) begin
    match_tag[0] <= hit_first ? response_tag[0] : response_tag[1];
    match_tag[1] <= response_tag[1];
  end

  // error counts for the ring
  lrx_event_count u_mismatch_count (
    .clk        (clk),
    .reset      (reset),
    .clear      (count_clear),
    .increment  (mismatches),
    .count_gray (mismatch_count_gray)
  );

  lrx_event_count u_orphan_count (
    .clk        (clk),
    .reset      (reset),
    .clear      (count_clear),
    .increment  (orphans),
    .count_gray (orphan_count_gray)
  );

endmodule
