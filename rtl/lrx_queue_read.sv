module lrx_queue_read (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // port side, after the write stage
  input  logic [2:0][7:0]  wptr_gray,
  input  logic             port_halt,
  input  logic             port_clear,
  input  logic [2:0][4:0]  q_region,
  output logic [2:0][7:0]  q_rptr_gray,
  output logic             q_fab_req,
  output logic             q_fab_ack,
  output logic             q_fab_clear,
  output logic             queue_run,

  // memory read port
  output logic             ram_ren,
  output logic [6:0]       ram_raddr,
  input  logic [255:0]     ram_rdata,

  // egress
  output logic             eg_valid,
  input  logic             eg_ready,
  output logic [255:0]     eg_data,
  output logic [1:0]       eg_channel,
  output logic             eg_restart
);

  // A row holds a place from its issue until the fabric takes it. It reaches the egress
  // register four edges after the issue and frees its place one edge after the take, so
  // one row a cycle needs five places: the capture register, three skid entries and the
  // egress register.
  localparam int ENTRIES = 3;
  localparam int PLACES = ENTRIES + 2;

  logic [2:0][7:0]          wptr_gray_sync;
  logic                     port_halt_sync;
  logic                     port_clear_sync;
  logic                     running;
  logic                     clear_pointers;
  logic                     start;

  logic [2:0][7:0]          wptr_binary;
  logic [2:0][7:0]          wptr;
  logic [2:0][7:0]          rptr;
  logic [2:0][7:0]          rptr_plus;
  logic [2:0][4:0]          region;
  logic [2:0][6:0]          row_address;

  logic [2:0]               request;
  logic [2:0]               grant;
  logic [2:0]               last_grant;
  logic [2:0]               restart_pending;
  logic                     issue;
  logic [6:0]               issue_address;
  logic [PLACES-1:0]        reserved;

  logic                     issue_valid;
  logic [1:0]               issue_channel;
  logic                     issue_restart;
  logic                     read_valid;
  logic [1:0]               read_channel;
  logic                     read_restart;

  logic                     capture_clk;
  logic                     capture_valid;
  logic [255:0]             capture_data;
  logic [1:0]               capture_channel;
  logic                     capture_restart;

  logic                     taken;
  logic                     out_free;
  logic                     out_load;
  logic                     out_clk;
  logic                     skid_push;
  logic                     skid_pop;
  logic                     capture_to_out;
  logic [ENTRIES-1:0]       filled;
  logic [ENTRIES-1:0]       head;
  logic [ENTRIES-1:0]       tail;
  logic [ENTRIES-1:0][255:0] entry_data;
  logic [ENTRIES-1:0][1:0]  entry_channel;
  logic [ENTRIES-1:0]       entry_restart;
  logic [255:0]             next_data;
  logic [1:0]               next_channel;
  logic                     next_restart;

  // crossings from the port clock
  lrx_sync #(
    .WIDTH (24)
  ) u_sync_wptr (
    .clk (clk),
    .d   (wptr_gray),
    .q   (wptr_gray_sync)
  );

  lrx_sync u_sync_port_halt (
    .clk (clk),
    .d   (port_halt),
    .q   (port_halt_sync)
  );

  lrx_sync u_sync_port_clear (
    .clk (clk),
    .d   (port_clear),
    .q   (port_clear_sync)
  );

  // restart handshake
  lrx_queue_fabric_control u_fabric_control (
    .clk            (clk),
    .reset          (reset),
    .port_halt      (port_halt_sync),
    .port_clear     (port_clear_sync),
    .fab_req        (q_fab_req),
    .fab_ack        (q_fab_ack),
    .fab_clear      (q_fab_clear),
    .running        (running),
    .clear_pointers (clear_pointers),
    .start          (start)
  );

  assign queue_run = running;

  // write pointers to binary
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 8; i++) begin
        wptr_binary[c][i] = ^(wptr_gray_sync[c] >> i);
      end
    end
  end

  always_ff @(posedge clk) begin
    wptr <= wptr_binary;
  end

  // region copy in use by the fabric
  always_ff @(posedge clk) begin
    if (start) begin
      region <= q_region;
    end
  end

  // row address, base and pointer within the region
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      row_address[c][3:0] = rptr[c][3:0];
      row_address[c][4] = (region[c][1:0] == 2'd0) ? region[c][2] : rptr[c][4];
      row_address[c][5] = region[c][1] ? rptr[c][5] : region[c][3];
      row_address[c][6] = region[c][4];
    end
  end

  // round robin after the last grant
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      request[c] = running & !reserved[PLACES-1] & (wptr[c] != rptr[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      grant[c] = request[c]
               & (last_grant[(c + 2) % 3]
                  | (last_grant[(c + 1) % 3] & !request[(c + 2) % 3])
                  | (last_grant[c] & !request[(c + 1) % 3] & !request[(c + 2) % 3]));
    end
  end

  assign issue = |grant;

  always_comb begin
    issue_address = '0;
    for (int c = 0; c < 3; c++) begin
      issue_address = issue_address | (row_address[c] & {7{grant[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 3'b100;
      restart_pending <= '0;
    end else begin
      if (issue) begin
        last_grant <= grant;
      end

      if (start) begin
        restart_pending <= '1;
      end else begin
        restart_pending <= restart_pending & ~grant;
      end
    end
  end

  // read pointers, held through a fabric reset
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rptr_plus[c] = rptr[c] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (clear_pointers) begin
        rptr[c] <= '0;
        q_rptr_gray[c] <= '0;
      end else if (grant[c]) begin
        rptr[c] <= rptr_plus[c];
        q_rptr_gray[c] <= rptr_plus[c] ^ (rptr_plus[c] >> 1);
      end
    end
  end

  // read issue
  always_ff @(posedge clk) begin
    if (issue) begin
      ram_raddr <= issue_address;
      issue_channel <= {grant[2], grant[1]};
      issue_restart <= |(grant & restart_pending);
    end
  end

  assign ram_ren = issue_valid;

  // memory read and capture
  always_ff @(posedge clk) begin
    read_channel <= issue_channel;
    read_restart <= issue_restart;
  end

  lrx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= ram_rdata;
    capture_channel <= read_channel;
    capture_restart <= read_restart;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      read_valid <= issue_valid;
      capture_valid <= read_valid | (capture_valid & !capture_to_out & !skid_push);
    end
  end

  // egress register and skid entries
  assign taken = eg_valid & eg_ready;
  assign out_free = !eg_valid | taken;
  assign skid_pop = out_free & filled[0];
  assign capture_to_out = out_free & !filled[0] & capture_valid;
  assign skid_push = capture_valid & !capture_to_out & !filled[ENTRIES-1];
  assign out_load = out_free & (filled[0] | capture_valid);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic          entry_clk;
    logic [255:0]  data;
    logic [1:0]    channel;
    logic          restart;

    lrx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_push & tail[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= capture_data;
      channel <= capture_channel;
      restart <= capture_restart;
    end

    assign entry_data[e] = data;
    assign entry_channel[e] = channel;
    assign entry_restart[e] = restart;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
    end else begin
      if (skid_push & !skid_pop) begin
        filled <= {filled[ENTRIES-2:0], 1'b1};
      end else if (skid_pop & !skid_push) begin
        filled <= {1'b0, filled[ENTRIES-1:1]};
      end

      if (skid_push) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end

      if (skid_pop) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
    end
  end

  // next row, oldest skid entry ahead of the capture register
  always_comb begin
    next_data = capture_data & {256{!filled[0]}};
    next_channel = capture_channel & {2{!filled[0]}};
    next_restart = capture_restart & !filled[0];
    for (int e = 0; e < ENTRIES; e++) begin
      next_data = next_data | (entry_data[e] & {256{head[e] & filled[0]}});
      next_channel = next_channel | (entry_channel[e] & {2{head[e] & filled[0]}});
      next_restart = next_restart | (entry_restart[e] & head[e] & filled[0]);
    end
  end

  lrx_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    eg_data <= next_data;
    eg_channel <= next_channel;
    eg_restart <= next_restart;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
    end else if (out_free) begin
      eg_valid <= filled[0] | capture_valid;
    end
  end

  // places held from issue to take
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else if (issue & !taken) begin
      reserved <= {reserved[PLACES-2:0], 1'b1};
    end else if (taken & !issue) begin
      reserved <= {1'b0, reserved[PLACES-1:1]};
    end
  end

endmodule
