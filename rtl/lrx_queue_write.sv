module lrx_queue_write
  import lrx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  clear,
  input  logic                                  write_enable,
  input  logic [CHANNELS-1:0][REGION_BITS-1:0]  region,
  input  logic [CHANNELS-1:0]                   row_valid,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]    row_data,
  output logic                                  buffer_busy,
  output logic                                  q_wen,
  output logic [ROW_ADDR_BITS-1:0]              q_waddr,
  output logic [WORD_BITS-1:0]                  q_wdata,
  output logic [CHANNELS-1:0][PTR_BITS-1:0]     q_wptr_gray
);

  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0][WORD_BITS-1:0]   entry_data;
  logic [ENTRIES-1:0][1:0]             entry_channel;
  logic [ENTRIES-1:0]                  entry_clk;
  logic [1:0]                          read_index;
  logic [1:0]                          count;

  logic [CHANNELS-1:0]                 arrival_first;
  logic [CHANNELS-1:0]                 arrival_store;
  logic [CHANNELS-1:0][1:0]            arrival_slot;
  logic [ENTRIES-1:0]                  entry_load;
  logic [ENTRIES-1:0][1:0]             entry_source;
  logic [1:0]                          stored;
  logic [1:0]                          write_index;
  logic                                leave;
  logic [1:0]                          leave_channel;
  logic [WORD_BITS-1:0]                leave_data;
  logic [ROW_ADDR_BITS-1:0]            pointer_selected;
  logic [ROW_ADDR_BITS-1:0]            address;
  logic [ROW_ADDR_BITS-1:0]            size_mask;
  logic [REGION_BITS-1:0]              region_selected;
  logic                                write;
  logic                                data_clk;

  logic [CHANNELS-1:0][PTR_BITS-1:0]   write_pointer;
  logic [CHANNELS-1:0][PTR_BITS-1:0]   pointer_next;

  function automatic logic [1:0] wrap_index(input logic [2:0] value);
    if (value >= 3'(ENTRIES)) begin
      return 2'(value - 3'(ENTRIES));
    end
    return value[1:0];
  endfunction

  // arrivals in channel order, the first one bypasses an empty buffer
  always_comb begin
    arrival_first = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (row_valid[c]) begin
        arrival_first = '0;
        arrival_first[c] = 1'b1;
      end
    end
    arrival_store = count == '0 ? row_valid & ~arrival_first : row_valid;
    write_index = wrap_index({1'b0, read_index} + {1'b0, count});
    stored = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      arrival_slot[c] = wrap_index({1'b0, write_index} + {1'b0, stored});
      stored = stored + 2'(arrival_store[c]);
    end
    entry_load = '0;
    entry_source = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (arrival_store[c] && arrival_slot[c] == 2'(e)) begin
          entry_load[e] = 1'b1;
          entry_source[e] = 2'(c);
        end
      end
    end
  end

  // row leaving this cycle
  always_comb begin
    leave = count != '0 || row_valid != '0;
    leave_channel = '0;
    leave_data = '0;
    if (count != '0) begin
      case (read_index)
        2'd1: begin
          leave_channel = entry_channel[1];
          leave_data = entry_data[1];
        end
        2'd2: begin
          leave_channel = entry_channel[2];
          leave_data = entry_data[2];
        end
        default: begin
          leave_channel = entry_channel[0];
          leave_data = entry_data[0];
        end
      endcase
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (arrival_first[c]) begin
          leave_channel = 2'(c);
          leave_data = row_data[c];
        end
      end
    end
  end

  // buffer pointers; rows still leave while the queue is halted, unwritten
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      read_index <= '0;
      count <= '0;
    end else begin
      if (count != '0) begin
        read_index <= wrap_index({1'b0, read_index} + 3'd1);
      end
      count <= count + stored - 2'(count != '0);
    end
  end

  assign buffer_busy = count != '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    lrx_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WORD_BITS-1:0] data;
    logic [1:0]           channel;

    always_ff @(posedge entry_clk[e]) begin
      case (entry_source[e])
        CHANNEL_RESPONSE: data <= row_data[1];
        CHANNEL_ATOMIC:   data <= row_data[2];
        default:          data <= row_data[0];
      endcase
      channel <= entry_source[e];
    end

    assign entry_data[e] = data;
    assign entry_channel[e] = channel;
  end

  // region base plus pointer modulo region size
  assign write = leave && write_enable;
  always_comb begin
    case (leave_channel)
      CHANNEL_RESPONSE: begin
        pointer_selected = write_pointer[1][ROW_ADDR_BITS-1:0];
        region_selected = region[1];
      end
      CHANNEL_ATOMIC: begin
        pointer_selected = write_pointer[2][ROW_ADDR_BITS-1:0];
        region_selected = region[2];
      end
      default: begin
        pointer_selected = write_pointer[0][ROW_ADDR_BITS-1:0];
        region_selected = region[0];
      end
    endcase
    case (region_selected[1:0])
      2'd0:    size_mask = 7'h0f;
      2'd1:    size_mask = 7'h1f;
      default: size_mask = 7'h3f;
    endcase
    address = {region_selected[4:2], 4'b0000} | (pointer_selected & size_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      pointer_next[c] = write_pointer[c];
      if (write && leave_channel == 2'(c)) begin
        pointer_next[c] = write_pointer[c] + 8'd1;
      end
    end
  end

  // write pointers keep their value through a port reset and clear only with the queue
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      q_wptr_gray <= '0;
    end else begin
      write_pointer <= pointer_next;
      for (int c = 0; c < CHANNELS; c++) begin
        q_wptr_gray[c] <= pointer_next[c] ^ (pointer_next[c] >> 1);
      end
    end
  end

  // write port
  always_ff @(posedge clk) begin
    if (reset) begin
      q_wen <= 1'b0;
    end else begin
      q_wen <= write;
    end
  end

  lrx_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    q_waddr <= address;
    q_wdata <= leave_data;
  end

endmodule
