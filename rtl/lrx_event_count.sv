module lrx_event_count (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,
  input  logic [1:0] increment,
  output logic [7:0] count_gray
);

  logic [7:0] count;
  logic [8:0] count_sum;
  logic [7:0] published;
  logic [7:0] published_next;

  // exact saturating count
  assign count_sum = {1'b0, count} + {7'b0, increment};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (count_sum[8]) begin
      count <= 8'hff;
    end else begin
      count <= count_sum[7:0];
    end
  end

  // The gray copy follows one step a cycle, down to zero after a reset as well,
  // so a reader in another domain never samples a code that is more than one bit
  // away from a count. It clears at once only while the reader reads codes that
  // it held from before (lrx_ring_node).
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      published[i] = ^(count_gray >> i);
    end
    published_next = published;
    if (published < count) begin
      published_next = published + 8'd1;
    end else if (published > count) begin
      published_next = published - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count_gray <= '0;
    end else begin
      count_gray <= published_next ^ (published_next >> 1);
    end
  end

endmodule
