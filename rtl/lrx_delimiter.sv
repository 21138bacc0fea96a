module lrx_delimiter
  import lrx_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic [WORD_BITS-1:0]            word_data,
  input  logic                            word_valid,
  input  logic                            word_restart,
  input  logic                            waiting,
  input  logic                            accept,
  output logic [WORD_BITS-1:0]            slot_data,
  output logic                            slot_word,
  output logic [SLOTS-1:0]                slot_valid,
  output logic [SLOTS-1:0]                slot_store,
  output logic [SLOTS-1:0][1:0]           slot_channel,
  output logic [SLOTS-1:0]                first_header,
  output logic [SLOTS-1:0]                second_header,
  output logic [CHANNELS-1:0]             open_stored,
  output logic                            slot_accept
);

  logic [SLOTS-1:0][3:0]       slot_type;
  logic [SLOTS-1:0][6:0]       length_field;
  logic [SLOTS-1:0][6:0]       length;
  logic [SLOTS-1:0]            busy;
  logic [SLOTS-1:0][1:0]       channel_of;
  logic [SLOTS-1:0][6:0]       end_position;
  logic [SLOTS-1:0][6:0]       remain_after;
  logic [SLOTS-1:0][SLOTS-1:0] first_from;
  logic [SLOTS-1:0]            short_packet;
  logic [SLOTS-1:0][SLOTS-1:0] second_of;
  logic [SLOTS-1:0][SLOTS-1:0] cover_first;
  logic [SLOTS-1:0][SLOTS-1:0] cover_second;
  logic [SLOTS-1:0][6:0]       next_remain;
  logic [SLOTS-1:0][1:0]       next_channel;

  logic [6:0]                  remain;
  logic [1:0]                  open_channel;
  logic                        drop_open;

  logic                        take;
  logic                        open_all;
  logic [SLOTS-1:0]            open_mask;
  logic [SLOTS-1:0]            first_onehot;
  logic [SLOTS-1:0]            second_onehot;
  logic [SLOTS-1:0]            in_second;
  logic [SLOTS-1:0]            member;
  logic [1:0]                  first_channel;
  logic [1:0]                  second_channel;
  logic [6:0]                  remain_next;
  logic [1:0]                  channel_next;
  logic                        drop_next;
  logic [SLOTS-1:0]            store;
  logic [SLOTS-1:0][1:0]       channel;
  logic                        data_clk;

  // header fields of every slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_type[i] = word_data[SLOT_BITS*i+TYPE_LSB +: 4];
      length_field[i] = word_data[SLOT_BITS*i+LENGTH_LSB +: 7];
      busy[i] = |slot_type[i];
      if (length_field[i] > 7'(MAX_DATA_SLOTS)) begin
        length[i] = 7'(MAX_DATA_SLOTS);
      end else begin
        length[i] = length_field[i];
      end
      case (slot_type[i][3:2])
        2'b01:   channel_of[i] = CHANNEL_RESPONSE;
        2'b10:   channel_of[i] = CHANNEL_ATOMIC;
        default: channel_of[i] = CHANNEL_REQUEST;
      endcase
      end_position[i] = length[i] + 7'(i + HEADER_SLOTS);
      if (end_position[i] > 7'(SLOTS)) begin
        remain_after[i] = end_position[i] - 7'(SLOTS);
      end else begin
        remain_after[i] = '0;
      end
    end
  end

  // first busy slot at or after each position
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      first_from[p] = '0;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        if (j >= p && busy[j]) begin
          first_from[p] = '0;
          first_from[p][j] = 1'b1;
        end
      end
    end
  end

  // outcome of a header at each slot, independent of the carried state.
  // only a header in slots 0 to 3 can end inside the word early enough for a
  // second header, and a second header always runs to the end of the word.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      short_packet[i] = end_position[i] < 7'(SLOTS);
      second_of[i] = '0;
      if (short_packet[i]) begin
        second_of[i] = first_from[end_position[i][2:0]];
      end
      cover_first[i] = '0;
      cover_second[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (k >= i && 7'(k) < end_position[i]) begin
          cover_first[i][k] = 1'b1;
        end
        for (int j = 0; j < SLOTS; j++) begin
          if (second_of[i][j] && k >= j) begin
            cover_second[i][k] = 1'b1;
          end
        end
      end
      next_remain[i] = remain_after[i];
      next_channel[i] = channel_of[i];
      if (short_packet[i]) begin
        next_remain[i] = '0;
        next_channel[i] = '0;
        for (int j = 0; j < SLOTS; j++) begin
          if (second_of[i][j]) begin
            next_remain[i] = next_remain[i] | remain_after[j];
            next_channel[i] = next_channel[i] | channel_of[j];
          end
        end
      end
    end
  end

  // carried state selects the candidate
  assign take = word_valid && !word_restart && !waiting;
  assign open_all = remain > 7'(SLOTS - 1);

  always_comb begin
    first_onehot = '0;
    if (!open_all) begin
      first_onehot = first_from[remain[2:0]];
    end
    for (int k = 0; k < SLOTS; k++) begin
      open_mask[k] = open_all || 7'(k) < remain;
    end
    second_onehot = '0;
    in_second = '0;
    member = open_mask;
    first_channel = '0;
    second_channel = '0;
    remain_next = '0;
    channel_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (first_onehot[i]) begin
        second_onehot = second_onehot | second_of[i];
        in_second = in_second | cover_second[i];
        member = member | cover_first[i] | cover_second[i];
        first_channel = first_channel | channel_of[i];
        remain_next = remain_next | next_remain[i];
        channel_next = channel_next | next_channel[i];
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (second_onehot[j]) begin
        second_channel = second_channel | channel_of[j];
      end
    end
    if (open_all) begin
      remain_next = remain - 7'(SLOTS);
      channel_next = open_channel;
    end
  end

  // the open packet is dropped to its end once the queue was not accepting
  always_comb begin
    drop_next = 1'b0;
    if (remain_next != '0) begin
      drop_next = !accept || (open_all && drop_open);
    end
    for (int k = 0; k < SLOTS; k++) begin
      store[k] = member[k] && accept && !(open_mask[k] && drop_open);
      if (open_mask[k]) begin
        channel[k] = open_channel;
      end else if (in_second[k]) begin
        channel[k] = second_channel;
      end else begin
        channel[k] = first_channel;
      end
    end
  end

  // framing state
  always_ff @(posedge clk) begin
    if (reset) begin
      remain <= '0;
      open_channel <= '0;
      drop_open <= 1'b0;
    end else if (take) begin
      remain <= remain_next;
      open_channel <= channel_next;
      drop_open <= drop_next;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_word <= 1'b0;
      slot_valid <= '0;
      slot_store <= '0;
      first_header <= '0;
      second_header <= '0;
      open_stored <= '0;
      slot_accept <= 1'b0;
    end else begin
      slot_word <= take;
      slot_valid <= take ? member : '0;
      slot_store <= take ? store : '0;
      first_header <= take ? first_onehot : '0;
      second_header <= take ? second_onehot : '0;
      for (int c = 0; c < CHANNELS; c++) begin
        open_stored[c] <= take && remain_next != '0 && !drop_next && channel_next == 2'(c);
      end
      slot_accept <= accept;
    end
  end

  lrx_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slot_data <= word_data;
    slot_channel <= channel;
  end

endmodule
