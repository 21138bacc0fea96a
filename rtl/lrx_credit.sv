module lrx_credit
  import lrx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  restart_word,
  input  logic                                  accept,
  input  logic                                  run,
  input  logic [CHANNELS-1:0][3:0]              receive_count,
  input  logic [CHANNELS-1:0][3:0]              refund_count,
  input  logic [CHANNELS-1:0][2:0]              pad_slots,
  input  logic [CHANNELS-1:0][REGION_BITS-1:0]  region,
  input  logic [CHANNELS-1:0][PTR_BITS-1:0]     q_rptr_gray,
  output logic                                  waiting,
  output logic [CHANNELS-1:0][3:0]              reserve,
  output logic [CHANNELS-1:0][CREDIT_BITS-1:0]  credit_slots
);

  logic [CHANNELS-1:0][PTR_BITS-1:0]  read_gray;
  logic [CHANNELS-1:0][PTR_BITS-1:0]  read_pointer;
  logic [CHANNELS-1:0][PTR_BITS-1:0]  read_seen;
  logic [CHANNELS-1:0][PTR_BITS-1:0]  read_step;
  logic [CHANNELS-1:0][3:0]           freed_rows;
  logic                               active;
  logic                               active_last;
  logic                               start;

  logic [CHANNELS-1:0][9:0]           held;
  logic [CHANNELS-1:0][9:0]           pending;
  logic [CHANNELS-1:0][9:0]           initial_credit;
  logic [CHANNELS-1:0][9:0]           base;
  logic [CHANNELS-1:0][9:0]           returned;
  logic [CHANNELS-1:0][9:0]           total;
  logic [CHANNELS-1:0][CREDIT_BITS-1:0] leaving;
  logic [CHANNELS-1:0][3:0]           reserve_next;

  // restart handshake with the neighbor
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b1;
    end else if (restart_word) begin
      waiting <= 1'b0;
    end
  end

  // rows freed by the fabric; at most three rows a port cycle in rate b
  lrx_sync #(
    .WIDTH (CHANNELS * PTR_BITS)
  ) u_sync_read_pointer (
    .clk (clk),
    .d   (q_rptr_gray),
    .q   (read_gray)
  );

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < PTR_BITS; i++) begin
        read_pointer[c][i] = ^(read_gray[c] >> i);
      end
      read_step[c] = read_pointer[c] - read_seen[c];
    end
  end

  always_ff @(posedge clk) begin
    read_seen <= read_pointer;
    for (int c = 0; c < CHANNELS; c++) begin
      freed_rows[c] <= read_step[c][3:0];
    end
  end

  // credit update and return
  // slots are counted two stages after they are taken, but credit stops in the
  // same cycle as the queue halts
  assign active = accept && run;
  assign start = active && !active_last;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      case (region[c][1:0])
        2'd0:    initial_credit[c] = 10'd120;
        2'd1:    initial_credit[c] = 10'd248;
        default: initial_credit[c] = 10'd504;
      endcase
      base[c] = start ? initial_credit[c] - held[c] : pending[c];
      // a freed row tops the reserve up to 8 first
      if (freed_rows[c] != '0) begin
        returned[c] = {3'b000, freed_rows[c] - 4'd1, 3'b000} + {6'b0, reserve[c]};
        reserve_next[c] = 4'd8 - {1'b0, pad_slots[c]};
      end else begin
        returned[c] = '0;
        reserve_next[c] = reserve[c] - {1'b0, pad_slots[c]};
      end
      total[c] = base[c] + returned[c] + {6'b0, refund_count[c]};
      if (total[c] > 10'd63) begin
        leaving[c] = 6'd63;
      end else begin
        leaving[c] = total[c][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_last <= 1'b0;
      held <= '0;
      pending <= '0;
      reserve <= {CHANNELS{4'd8}};
      credit_slots <= '0;
    end else begin
      active_last <= active;
      for (int c = 0; c < CHANNELS; c++) begin
        held[c] <= held[c] + {4'b0, credit_slots[c]} - {6'b0, receive_count[c]};
        if (active) begin
          pending[c] <= total[c] - {4'b0, leaving[c]};
          reserve[c] <= reserve_next[c];
          credit_slots[c] <= leaving[c];
        end else begin
          pending[c] <= '0;
          reserve[c] <= 4'd8;
          credit_slots[c] <= '0;
        end
      end
    end
  end

endmodule
