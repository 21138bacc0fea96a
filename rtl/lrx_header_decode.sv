module lrx_header_decode
  import lrx_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic [WORD_BITS-1:0]            slot_data,
  input  logic                            slot_word,
  input  logic [SLOTS-1:0]                slot_valid,
  input  logic [SLOTS-1:0]                slot_store,
  input  logic [SLOTS-1:0][1:0]           slot_channel,
  input  logic [SLOTS-1:0]                first_header,
  input  logic [SLOTS-1:0]                second_header,
  input  logic [CHANNELS-1:0]             open_stored,
  input  logic                            slot_accept,
  output logic [WORD_BITS-1:0]            decode_data,
  output logic [SLOTS-1:0]                decode_store,
  output logic [SLOTS-1:0][1:0]           decode_channel,
  output logic [SLOTS-1:0][2:0]           decode_rank,
  output logic [CHANNELS-1:0][3:0]        store_count,
  output logic [CHANNELS-1:0][3:0]        receive_count,
  output logic [CHANNELS-1:0][3:0]        refund_count,
  output logic [CHANNELS-1:0]             decode_open,
  output logic                            decode_accept,
  output logic [1:0]                      response_valid,
  output logic [1:0][TAG_BITS-1:0]        response_tag,
  output logic                            bad_type_event,
  output logic                            bad_length_event
);

  logic [SLOTS-1:0]                  header;
  logic [SLOTS-1:0]                  response;
  logic [SLOTS-1:0]                  reserved_type;
  logic [SLOTS-1:0]                  long_packet;
  logic                              first_response;
  logic                              second_response;
  logic [TAG_BITS-1:0]               first_tag;
  logic [TAG_BITS-1:0]               second_tag;
  logic [CHANNELS-1:0][SLOTS-1:0]    stored_in;
  logic [CHANNELS-1:0][SLOTS-1:0]    received_in;
  logic [CHANNELS-1:0][SLOTS-1:0][2:0] prefix;
  logic [SLOTS-1:0][2:0]             rank;
  logic [CHANNELS-1:0][3:0]          stored_total;
  logic [CHANNELS-1:0][3:0]          received_total;
  logic                              data_clk;

  // header fields
  assign header = first_header | second_header;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      response[i] = slot_data[SLOT_BITS*i+TYPE_MSB -: 2] == 2'b01;
      reserved_type[i] = slot_data[SLOT_BITS*i+TYPE_MSB -: 2] == 2'b11;
      long_packet[i] = slot_data[SLOT_BITS*i+LENGTH_LSB +: 7] > 7'(MAX_DATA_SLOTS);
    end
  end

  // response tags in stream order
  always_comb begin
    first_tag = '0;
    second_tag = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (first_header[i]) begin
        first_tag = first_tag | slot_data[SLOT_BITS*i+TAG_LSB +: TAG_BITS];
      end
      if (second_header[i]) begin
        second_tag = second_tag | slot_data[SLOT_BITS*i+TAG_LSB +: TAG_BITS];
      end
    end
  end

  assign first_response = |(first_header & response);
  assign second_response = |(second_header & response);

  // slot ranks within each channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < SLOTS; i++) begin
        stored_in[c][i] = slot_store[i] && slot_channel[i] == 2'(c);
        received_in[c][i] = slot_valid[i] && slot_channel[i] == 2'(c);
      end
      prefix[c][0] = '0;
      for (int i = 1; i < SLOTS; i++) begin
        prefix[c][i] = prefix[c][i-1] + 3'(stored_in[c][i-1]);
      end
      stored_total[c] = {1'b0, prefix[c][SLOTS-1]} + 4'(stored_in[c][SLOTS-1]);
      received_total[c] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        received_total[c] = received_total[c] + 4'(received_in[c][i]);
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      case (slot_channel[i])
        CHANNEL_RESPONSE: rank[i] = prefix[1][i];
        CHANNEL_ATOMIC:   rank[i] = prefix[2][i];
        default:          rank[i] = prefix[0][i];
      endcase
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_store <= '0;
      store_count <= '0;
      receive_count <= '0;
      refund_count <= '0;
      decode_open <= '0;
      decode_accept <= 1'b0;
      response_valid <= '0;
      bad_type_event <= 1'b0;
      bad_length_event <= 1'b0;
    end else begin
      decode_store <= slot_store;
      store_count <= stored_total;
      receive_count <= received_total;
      for (int c = 0; c < CHANNELS; c++) begin
        refund_count[c] <= slot_accept ? received_total[c] - stored_total[c] : '0;
      end
      if (slot_word) begin
        decode_open <= open_stored;
      end
      decode_accept <= slot_accept;
      response_valid[0] <= first_response || second_response;
      response_valid[1] <= first_response && second_response;
      bad_type_event <= |(header & reserved_type);
      bad_length_event <= |(header & long_packet);
    end
  end

  always_ff @(posedge clk) begin
    response_tag[0] <= first_response ? first_tag : second_tag;
    response_tag[1] <= second_tag;
  end

  lrx_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (slot_word),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    decode_data <= slot_data;
    decode_channel <= slot_channel;
    decode_rank <= rank;
  end

endmodule
