module lrx_top_ring_node
  import lrx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  queue_run,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_QUEUE_RUN = 8'h01;

  logic [7:0]  queue_run_sync;
  logic        header;
  logic        hit;
  logic        at_address;
  logic        at_data;
  logic        serve_read;
  logic        select_id;
  logic        select_queue_run;
  logic [7:0]  read_value;
  logic [7:0]  data_next;

  lrx_sync #(
    .WIDTH (8)
  ) u_sync_queue_run (
    .clk (clk),
    .d   (queue_run),
    .q   (queue_run_sync)
  );

  // frame position
  assign header = ring_in_valid & ring_in_first;
  assign hit = header & (ring_in_data[3:0] == TOP_NODE) & !ring_in_data[6];

  always_ff @(posedge clk) begin
    if (reset) begin
      at_address <= 1'b0;
      at_data <= 1'b0;
      serve_read <= 1'b0;
    end else begin
      at_address <= header;
      at_data <= at_address & ring_in_valid;
      if (header) begin
        serve_read <= hit & !ring_in_data[7];
      end
    end
  end

  // register select from the address byte
  always_ff @(posedge clk) begin
    select_id <= ring_in_data == ADDRESS_ID;
    select_queue_run <= ring_in_data == ADDRESS_QUEUE_RUN;
  end

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = {4'd0, TOP_NODE};
    end else if (select_queue_run) begin
      read_value = queue_run_sync;
    end
  end

  // both registers are read only, so a write passes its data unchanged
  always_comb begin
    data_next = ring_in_data;
    if (hit) begin
      data_next[6] = 1'b1;
    end else if (at_data & serve_read) begin
      data_next = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_first;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= data_next;
  end

endmodule
