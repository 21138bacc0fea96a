module lrx_ring_node
  import lrx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [2:0]                            port_id,
  input  logic                                  ring_in_valid,
  input  logic                                  ring_in_first,
  input  logic [7:0]                            ring_in_data,
  output logic                                  ring_out_valid,
  output logic                                  ring_out_first,
  output logic [7:0]                            ring_out_data,
  input  logic [7:0]                            mismatch_count_gray,
  input  logic [7:0]                            orphan_count_gray,
  input  logic [5:0]                            event_toggle,
  output logic [CHANNELS-1:0][REGION_BITS-1:0]  config_region,
  output logic                                  config_valid,
  output logic                                  config_stable,
  output logic                                  count_request,
  input  logic                                  count_ack
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_REGION0 = 8'h01;
  localparam logic [7:0] ADDRESS_REGION2 = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_MISMATCH = 8'h05;
  localparam logic [7:0] ADDRESS_ORPHAN = 8'h06;

  logic [1:0]  position;
  logic        serve;
  logic        serve_write;
  logic [7:0]  address;
  logic        header_byte;
  logic        address_byte;
  logic        data_byte;
  logic        node_match;
  logic        region_address;
  logic [7:0]  read_value;
  logic [7:0]  data_out;
  logic [1:0]  settle;
  logic        node_reset;

  logic [5:0]  status;
  logic [5:0]  toggle_sync;
  logic [5:0]  toggle_seen;
  logic [5:0]  status_set;
  logic [7:0]  mismatch_gray_sync;
  logic [7:0]  orphan_gray_sync;
  logic [7:0]  mismatch_gray_held;
  logic [7:0]  orphan_gray_held;
  logic [7:0]  mismatch_gray_read;
  logic [7:0]  orphan_gray_read;
  logic [1:0]  request_age;
  logic        count_ack_sync;
  logic        count_hold;
  logic [7:0]  mismatch_count;
  logic [7:0]  orphan_count;

  logic [CHANNELS-1:0][7:0] region_rows;
  logic                     region_fault;

  // frame position
  assign header_byte = ring_in_valid && ring_in_first;
  assign address_byte = ring_in_valid && !ring_in_first && position == 2'd1;
  assign data_byte = ring_in_valid && !ring_in_first && position == 2'd2;
  assign node_match = ring_in_data[3:0] == {1'b0, port_id} && !ring_in_data[6];
  assign region_address = ring_in_data >= ADDRESS_REGION0 && ring_in_data <= ADDRESS_REGION2;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      serve <= 1'b0;
      serve_write <= 1'b0;
    end else begin
      if (header_byte) begin
        position <= 2'd1;
        serve <= node_match;
        serve_write <= ring_in_data[7];
      end else if (address_byte) begin
        position <= 2'd2;
      end else if (ring_in_valid) begin
        position <= '0;
        serve <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_byte) begin
      address <= ring_in_data;
    end
  end

  // register reads
  always_comb begin
    case (address)
      ADDRESS_ID:       read_value = {5'b0, port_id};
      8'h01:            read_value = {3'b0, config_region[0]};
      8'h02:            read_value = {3'b0, config_region[1]};
      ADDRESS_REGION2:  read_value = {3'b0, config_region[2]};
      ADDRESS_STATUS:   read_value = {2'b0, status};
      ADDRESS_MISMATCH: read_value = mismatch_count;
      ADDRESS_ORPHAN:   read_value = orphan_count;
      default:          read_value = '0;
    endcase
    data_out = ring_in_data;
    if (header_byte && node_match) begin
      data_out[6] = 1'b1;
    end
    if (data_byte && serve && !serve_write) begin
      data_out = read_value;
    end
  end

  // one rclk stage per node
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
    ring_out_data <= data_out;
  end

  // region registers
  // A ring reset lowers config_stable at its first edge and loads the reset
  // values one cycle later, so the port never samples the registers mid-change.
  always_ff @(posedge clk) begin
    node_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (node_reset) begin
      config_region[0] <= REGION0_RESET;
      config_region[1] <= REGION1_RESET;
      config_region[2] <= REGION2_RESET;
    end else if (data_byte && serve && serve_write) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (address == 8'(c + 1)) begin
          config_region[c] <= ring_in_data[REGION_BITS-1:0];
        end
      end
    end
  end

  // sizes 0 to 2, aligned bases, inside 128 rows, no overlap
  always_comb begin
    region_fault = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      region_rows[c] = '0;
      case (config_region[c][1:0])
        2'd0: begin
          region_rows[c][config_region[c][4:2]] = 1'b1;
        end
        2'd1: begin
          region_fault = region_fault || config_region[c][2];
          region_rows[c][config_region[c][4:2]] = 1'b1;
          region_rows[c][{config_region[c][4:3], 1'b1}] = 1'b1;
        end
        2'd2: begin
          region_fault = region_fault || config_region[c][3:2] != 2'b00;
          region_rows[c][{config_region[c][4], 2'b00} +: 4] = 4'hf;
        end
        default: begin
          region_fault = 1'b1;
        end
      endcase
    end
    if (|(region_rows[0] & region_rows[1]) || |(region_rows[0] & region_rows[2]) || |(region_rows[1] & region_rows[2])) begin
      region_fault = 1'b1;
    end
  end

  // The port may take the regions only while config_stable is high. It falls a
  // cycle before a register changes, at the address byte of a region write or the
  // first edge of a ring reset, and rises after the registers and config_valid
  // have held for a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 2'd2;
      config_stable <= 1'b0;
    end else begin
      if (address_byte && serve && serve_write && region_address) begin
        settle <= 2'd3;
      end else if (settle != '0) begin
        settle <= settle - 2'd1;
      end
      config_stable <= settle == '0 && !(address_byte && serve && serve_write && region_address);
    end
  end

  always_ff @(posedge clk) begin
    config_valid <= !region_fault;
  end

  // status flags from the port domain
  lrx_sync #(
    .WIDTH (6)
  ) u_sync_status (
    .clk (clk),
    .d   (event_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign status_set = toggle_sync ^ toggle_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      if (data_byte && serve && serve_write && address == ADDRESS_STATUS) begin
        status <= (status & ~ring_in_data[5:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
    end
  end

  // error counts from the port domain
  lrx_sync #(
    .WIDTH (8)
  ) u_sync_mismatch_count (
    .clk (clk),
    .d   (mismatch_count_gray),
    .q   (mismatch_gray_sync)
  );

  lrx_sync #(
    .WIDTH (8)
  ) u_sync_orphan_count (
    .clk (clk),
    .d   (orphan_count_gray),
    .q   (orphan_gray_sync)
  );

  // The port clears a count's Gray code in one step only while it sees
  // count_request high, and returns what it sees on count_ack. The request rises
  // at a ring reset and falls once the port's answer, sampled at least two
  // cycles after the rise, is high and the reset is over; an answer still high
  // from an earlier request has fallen by then. From the request until the
  // answer has fallen again and one more sample is in, reads take the codes
  // held from before the request, so no sample taken while a code may change in
  // more than one bit reaches a read.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_age <= '0;
    end else if (request_age != 2'd3) begin
      request_age <= request_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    count_request <= reset || (count_request && !(count_ack_sync && request_age == 2'd3));
  end

  lrx_sync u_sync_count_ack (
    .clk (clk),
    .d   (count_ack),
    .q   (count_ack_sync)
  );

  always_ff @(posedge clk) begin
    count_hold <= count_request || count_ack_sync;
  end

  always_ff @(posedge clk) begin
    if (!count_hold) begin
      mismatch_gray_held <= mismatch_gray_sync;
      orphan_gray_held <= orphan_gray_sync;
    end
  end

  assign mismatch_gray_read = count_hold ? mismatch_gray_held : mismatch_gray_sync;
  assign orphan_gray_read = count_hold ? orphan_gray_held : orphan_gray_sync;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mismatch_count[i] = ^(mismatch_gray_read >> i);
      orphan_count[i] = ^(orphan_gray_read >> i);
    end
  end

endmodule
