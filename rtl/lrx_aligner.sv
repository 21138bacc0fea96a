module lrx_aligner
  import lrx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      clear,
  input  logic [WORD_BITS-1:0]                      decode_data,
  input  logic [SLOTS-1:0]                          decode_store,
  input  logic [SLOTS-1:0][1:0]                     decode_channel,
  input  logic [SLOTS-1:0][2:0]                     decode_rank,
  input  logic [CHANNELS-1:0][3:0]                  store_count,
  input  logic [CHANNELS-1:0]                       decode_open,
  input  logic                                      decode_accept,
  input  logic [CHANNELS-1:0][3:0]                  reserve,
  input  logic                                      buffer_busy,
  output logic [CHANNELS-1:0][SLOTS-1:0][SLOT_BITS-1:0] window,
  output logic [CHANNELS-1:0][SLOTS-1:0]            window_put,
  output logic [CHANNELS-1:0][SLOTS-1:0]            window_keep,
  output logic [CHANNELS-1:0]                       row_done,
  output logic [CHANNELS-1:0]                       row_flush,
  output logic [CHANNELS-1:0][2:0]                  pad_slots
);

  logic [CHANNELS-1:0][2:0]                         fill;
  logic [CHANNELS-1:0][3:0]                         fill_sum;
  logic [CHANNELS-1:0][3:0]                         pad_needed;
  logic [CHANNELS-1:0]                              flush;
  logic                                             row_waiting;
  logic [SLOTS-1:0][2:0]                            target;
  logic [CHANNELS-1:0][SLOTS-1:0][SLOTS-1:0]        select;
  logic [CHANNELS-1:0][SLOTS-1:0][SLOT_BITS-1:0]    rotated;
  logic [CHANNELS-1:0][SLOTS-1:0]                   put;
  logic [CHANNELS-1:0][SLOTS-1:0]                   keep;
  logic [CHANNELS-1:0]                              window_clk;

  // flush decision beside the fill offset
  assign row_waiting = buffer_busy || |row_done || |row_flush;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      fill_sum[c] = {1'b0, fill[c]} + store_count[c];
      pad_needed[c] = 4'd8 - {1'b0, fill[c]};
      flush[c] = decode_accept
              && fill[c] != '0
              && store_count[c] == '0
              && !decode_open[c]
              && !row_waiting
              && reserve[c] >= pad_needed[c];
      for (int j = 0; j < SLOTS; j++) begin
        keep[c][j] = 3'(j) < fill[c];
      end
    end
  end

  // compact and rotate each channel to its fill offset
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      case (decode_channel[i])
        CHANNEL_RESPONSE: target[i] = fill[1] + decode_rank[i];
        CHANNEL_ATOMIC:   target[i] = fill[2] + decode_rank[i];
        default:          target[i] = fill[0] + decode_rank[i];
      endcase
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int j = 0; j < SLOTS; j++) begin
        rotated[c][j] = '0;
        for (int i = 0; i < SLOTS; i++) begin
          select[c][j][i] = decode_store[i] && decode_channel[i] == 2'(c) && target[i] == 3'(j);
          if (select[c][j][i]) begin
            rotated[c][j] = rotated[c][j] | decode_data[SLOT_BITS*i +: SLOT_BITS];
          end
        end
        put[c][j] = |select[c][j];
      end
    end
  end

  // fill offsets and row events
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fill <= '0;
      window_put <= '0;
      window_keep <= '0;
      row_done <= '0;
      row_flush <= '0;
      pad_slots <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        fill[c] <= flush[c] ? 3'd0 : fill_sum[c][2:0];
        window_put[c] <= put[c];
        window_keep[c] <= keep[c];
        row_done[c] <= fill_sum[c][3];
        row_flush[c] <= flush[c];
        pad_slots[c] <= flush[c] ? pad_needed[c][2:0] : 3'd0;
      end
    end
  end

  // window registers hold while the channel gets no slot
  for (genvar c = 0; c < CHANNELS; c++) begin : g_window
    lrx_clock_gate u_gate_window (
      .clk         (clk),
      .enable      (store_count[c] != '0),
      .test_enable (scan_en),
      .gated_clk   (window_clk[c])
    );

    logic [SLOTS-1:0][SLOT_BITS-1:0] slots;

    always_ff @(posedge window_clk[c]) begin
      slots <= rotated[c];
    end

    assign window[c] = slots;
  end

endmodule
