`timescale 1ns / 1ps

package lrx_port_tb_pkg;

  import lrx_pkg::*;
  import lrx_model_pkg::*;
  import lrx_tb_pkg::*;

  localparam int CREDIT_RETURN_CYCLES = 6;
  localparam int HALT_CYCLES = 8;
  localparam int REQUEST_CYCLES = 16;
  localparam int POINTER_LAG_ROWS = 8;
  localparam int NODE_LATENCY = 1;

  localparam int REQUEST = 0;
  localparam int ACK = 1;
  localparam int CLEAR = 2;

  // A flushed row may still sit in the write buffer after a read has
  // refilled the reserve with the pad slots, so outside the exact mode the
  // credit check allows for one row of pads on top of the reserve.
  localparam int PAD_SLACK = SLOTS - 1;

  function automatic logic [7:0] to_gray(logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  function automatic int rows_of(logic [4:0] region);
    return region_rows({3'b000, region});
  endfunction

  function automatic int base_of(logic [4:0] region);
    return region_base({3'b000, region});
  endfunction

  // Queues kept in an array, or reached through an indexed handle, lose
  // entries in Verilator, so each channel has an object of its own, used
  // through a local handle.
  class lrx_channel_queue;
    int address[$];
    logic [255:0] row[$];
    realtime read_time[$];
    int read_edges[$];
  endclass

  // the top's side of one port's queue: write stage, row memory and fabric
  class lrx_queue_side;
    lrx_port_agent agent;
    lrx_random random;

    // settings
    int read_percent;
    bit exact_credit;

    // row memory
    logic [255:0] memory[QUEUE_ROWS];
    bit row_valid[QUEUE_ROWS];
    lrx_channel_queue queues[3];

    // port pins as last sampled
    bit started;
    longint edge_count;
    logic [2:0] levels[$];
    int request_run;
    logic halt_last;
    logic clear_last;
    logic [7:0] wptr_last[3];
    logic [4:0] region_last[3];
    longint halt_edge;
    bit reset_since_run;
    bit request_since_run;
    int reset_low_samples;
    int reset_high_samples;
    bit pointers_known;
    int written[3];
    bit first_row[3];
    longint rows_written;
    longint runs;

    // credit return
    bit armed[3];
    bit padded[3];
    int latency_max;
    int latency_min;
    longint latency_count;

    // fabric
    bit fabric_reset;
    bit fab_req;
    bit fab_ack;
    bit fab_clear;
    bit running;
    logic [7:0] rptr[3];
    logic [4:0] fabric_region[3];
    int last_channel;
    longint rows_read;
    longint fabric_runs;

    function new(lrx_port_agent port_agent, int seed);
      agent = port_agent;
      random = new(seed * 131 + 7);
      read_percent = 100;
      exact_credit = 0;
      for (int r = 0; r < QUEUE_ROWS; r++) begin
        memory[r] = '0;
        row_valid[r] = 0;
      end
      started = 0;
      edge_count = 0;
      request_run = 0;
      halt_last = 1;
      clear_last = 0;
      halt_edge = 0;
      reset_since_run = 1;
      request_since_run = 0;
      reset_low_samples = 0;
      reset_high_samples = 0;
      pointers_known = 0;
      rows_written = 0;
      runs = 0;
      latency_max = 0;
      latency_min = 1000;
      latency_count = 0;
      fabric_reset = 1;
      fab_req = 1;
      fab_ack = 0;
      fab_clear = 0;
      running = 0;
      last_channel = 2;
      rows_read = 0;
      fabric_runs = 0;
      for (int c = 0; c < 3; c++) begin
        queues[c] = new();
        wptr_last[c] = '0;
        region_last[c] = '0;
        written[c] = 0;
        first_row[c] = 1;
        armed[c] = 0;
        padded[c] = 0;
        rptr[c] = '0;
        fabric_region[c] = '0;
      end
    endfunction

    function void error(string message);
      fail({agent.name(), ": ", message});
    endfunction

    function int unread(int channel);
      lrx_channel_queue lane;
      lane = queues[channel];
      return lane.row.size();
    endfunction

    function bit empty();
      for (int c = 0; c < 3; c++)
        if (unread(c) > 0)
          return 0;
      return 1;
    endfunction

    function bit halted();
      return halt_last !== 1'b0;
    endfunction

    function int channel_of_row(int address, logic [4:0] region[3]);
      for (int c = 0; c < 3; c++)
        if (address >= base_of(region[c]) && address < base_of(region[c]) + rows_of(region[c]))
          return c;
      return -1;
    endfunction

    // levels[n - 1] holds what the port sampled at rising edge n
    function bit seen_at(int level, longint index);
      if (index < 1 || index > levels.size())
        return 0;
      return levels[index - 1][level];
    endfunction

    function bit seen_between(int level, longint first, longint last);
      for (longint j = first; j <= last; j++)
        if (seen_at(level, j))
          return 1;
      return 0;
    endfunction

    // handshake levels seen by the port's synchronizers at a rising edge
    function void port_edge(logic request, logic ack, logic clear, realtime now);
      lrx_channel_queue lane;
      edge_count++;
      levels.push_back({clear === 1'b1, ack === 1'b1, request === 1'b1});
      request_run = (request === 1'b1) ? request_run + 1 : 0;
      if (request === 1'b1)
        request_since_run = 1;
      for (int c = 0; c < 3; c++) begin
        lane = queues[c];
        foreach (lane.read_edges[i])
          if (lane.read_time[i] < now)
            lane.read_edges[i]++;
      end
    endfunction

    // write stage output, one port cycle after the port drove it
    function void memory_write(logic [6:0] address, logic [255:0] row);
      if (row_valid[address])
        error($sformatf("row %0d written again before the fabric read it", address));
      memory[address] = row;
      row_valid[address] = 1;
    endfunction

    // idle slots after the last packet of a row, found by the same parse as the model's
    function int pad_slots(int channel, logic [255:0] row);
      lrx_channel_record record;
      logic [31:0] slot;
      bit open;
      int offset;
      int index;
      int total;
      record = agent.model.channels[channel];
      open = record.open && !first_row[channel];
      offset = record.offset;
      index = 0;
      total = open ? record.packets[0].total : 0;
      if (first_row[channel]) begin
        index = -1;
        foreach (record.packets[i])
          if (index < 0 && record.packets[i].slots[0] === row[31:0])
            index = i;
        if (index < 0)
          return 0;
      end
      for (int i = 0; i < SLOTS; i++) begin
        slot = row[SLOT_BITS*i +: SLOT_BITS];
        if (!open) begin
          if (slot_type(slot) == 4'd0)
            return SLOTS - i;
          if (index >= record.packets.size())
            return 0;
          total = record.packets[index].total;
          open = 1;
          offset = 0;
        end
        offset++;
        if (offset == total) begin
          open = 0;
          index++;
        end
      end
      return 0;
    endfunction

    function void take_write(logic [6:0] address, logic [255:0] row, logic [4:0] region[3], realtime now);
      string message;
      int channel;
      int expected;
      lrx_channel_queue lane;
      channel = channel_of_row(int'(address), region);
      if (channel < 0) begin
        error($sformatf("q_waddr %0d lies outside every region (%02h %02h %02h)", address, region[0], region[1],
                        region[2]));
        return;
      end
      expected = base_of(region[channel]) + written[channel] % rows_of(region[channel]);
      if (int'(address) != expected)
        error($sformatf("channel %0d: row %0d written at q_waddr %0d, expected %0d", channel, written[channel],
                        address, expected));
      if (pad_slots(channel, row) > 0)
        padded[channel] = 1;
      message = agent.model.take_row(row, channel, first_row[channel], now > agent.model.reset_time, now);
      if (message != "")
        error({"q_wdata: ", message});
      first_row[channel] = 0;
      written[channel]++;
      rows_written++;
      if (agent.trace)
        $display("%0.3f ns port writes channel %0d row %0d", now, channel, address);
      lane = queues[channel];
      lane.address.push_back(int'(address));
      lane.row.push_back(row);
    endfunction

    // credit the port owes the sender, plus its reserve
    function int credit_owed(int channel);
      lrx_channel_record record;
      int remainder;
      record = agent.model.channels[channel];
      remainder = (agent.active && agent.channel_now == channel) ? agent.total - agent.index : 0;
      return SLOTS * (rows_of(region_last[channel]) - unread(channel)) - agent.credit[channel] - remainder
             - record.outstanding;
    endfunction

    function void check_credit(int channel);
      lrx_channel_record record;
      int owed;
      int slack;
      int uncovered;
      int latency;
      lrx_channel_queue lane;
      lane = queues[channel];
      record = agent.model.channels[channel];
      if (record.bound_suspended) begin
        armed[channel] = 0;
        return;
      end
      owed = credit_owed(channel);
      if (owed < 0)
        error($sformatf("channel %0d: sender credit %0d and %0d slots in the port exceed %0d free rows by %0d slots",
                        channel, agent.credit[channel], record.outstanding,
                        rows_of(region_last[channel]) - unread(channel), -owed));

      // rows read longest ago are covered first
      slack = RESERVE_SLOTS + ((exact_credit && !padded[channel]) ? 0 : PAD_SLACK);
      uncovered = (owed > slack) ? (owed - slack + SLOTS - 1) / SLOTS : 0;
      while (lane.read_time.size() > uncovered) begin
        latency = lane.read_edges[0];
        void'(lane.read_time.pop_front());
        void'(lane.read_edges.pop_front());
        if (armed[channel] && exact_credit && !padded[channel]) begin
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
        end
      end
      // after a restart the check starts once the initial credit is out
      if (!armed[channel]) begin
        armed[channel] = uncovered <= lane.read_time.size() &&
                         (lane.read_time.size() == 0 || lane.read_edges[0] < CREDIT_RETURN_CYCLES);
      end else if (lane.read_time.size() > 0 && lane.read_edges[0] == CREDIT_RETURN_CYCLES) begin
        error($sformatf("channel %0d: row read at %0.3f ns not credited %0d port cycles later (%0d slots owed, %0d reads)",
                        channel, lane.read_time[0], CREDIT_RETURN_CYCLES, owed, lane.read_time.size()));
      end
    endfunction

    function void drop_rows(int channel);
      lrx_channel_queue lane;
      lane = queues[channel];
      foreach (lane.address[i])
        row_valid[lane.address[i]] = 0;
      lane.address.delete();
      lane.row.delete();
    endfunction

    function void drop_reads();
      lrx_channel_queue lane;
      for (int c = 0; c < 3; c++) begin
        lane = queues[c];
        lane.read_time.delete();
        lane.read_edges.delete();
        armed[c] = 0;
      end
    endfunction

    // port outputs at the falling edge, after the agent has taken the credit
    function void port_sample(bit reset_n, logic wen, logic [6:0] waddr, logic [255:0] wdata,
                              logic [2:0][7:0] wptr, logic halt, logic clear, logic [2:0][4:0] region_pins,
                              logic [2:0][5:0] credit_out, realtime now);
      logic [4:0] region[3];
      logic [7:0] step;
      bit pointers_zero;
      if (!started) begin
        if (!reset_n)
          return;
        started = 1;
        if (halt !== 1'b1)
          error($sformatf("q_port_halt is %b when rst_port_n is released", halt));
        halt_last = 1'b1;
        clear_last = clear;
        halt_edge = edge_count;
        for (int c = 0; c < 3; c++) begin
          wptr_last[c] = wptr[c];
          region_last[c] = region_pins[c];
        end
      end
      for (int c = 0; c < 3; c++)
        region[c] = region_pins[c];

      if ($isunknown({halt, clear, wen}) || (pointers_known && $isunknown(wptr)) ||
          (!halt && $isunknown(region_pins))) begin
        error($sformatf("unknown value on q_port_halt %b, q_port_clear %b, q_wen %b, q_wptr_gray %h or q_region %h",
                        halt, clear, wen, wptr, region_pins));
        return;
      end

      // port reset and fabric request
      if (!reset_n) begin
        reset_low_samples++;
        reset_high_samples = 0;
        reset_since_run = 1;
        if (reset_low_samples == HALT_CYCLES && !halt)
          error($sformatf("q_port_halt still low %0d cycles after rst_port_n fell", HALT_CYCLES));
      end else begin
        reset_low_samples = 0;
        reset_high_samples++;
      end
      if (request_run == REQUEST_CYCLES && !halt)
        error($sformatf("q_port_halt still low after q_fab_req was high for %0d port cycles", REQUEST_CYCLES));

      // halt
      if (halt && !halt_last) begin
        if (!reset_since_run && !request_since_run)
          error("q_port_halt rose without a port reset or a fabric request");
        halt_edge = edge_count;
        drop_reads();
      end
      // Credit decided on the edge that raises the halt still leaves, and the
      // port's count of the sender's credit includes it.
      if (halt && halt_last && credit_out !== '0)
        error($sformatf("credit %h returned while q_port_halt is high", credit_out));
      if (halt && wen)
        error($sformatf("row written at q_waddr %0d while q_port_halt is high", waddr));
      if (clear && !halt)
        error("q_port_clear is high while q_port_halt is low");

      // the sender's first credit after the last halt ends the restart
      if (halt)
        agent.awaiting_first_credit = 1;

      // row write
      if (wen) begin
        if ($isunknown(waddr) || $isunknown(wdata))
          error($sformatf("q_wen with unknown q_waddr %b or q_wdata", waddr));
        else
          take_write(waddr, wdata, region, now);
      end

      // write pointers, judged from the first clear on because no reset sets them
      pointers_zero = 1;
      for (int c = 0; c < 3; c++) begin
        if (wptr[c] !== 8'h00)
          pointers_zero = 0;
        if (!pointers_known)
          continue;
        if (wptr[c] != wptr_last[c]) begin
          if (from_gray(wptr[c]) == from_gray(wptr_last[c]) + 8'd1) begin
            if (halt && halt_last)
              error($sformatf("q_wptr_gray[%0d] moved from %h to %h while halted", c, wptr_last[c], wptr[c]));
          end else if (wptr[c] == 8'h00) begin
            if (!(halt && halt_last))
              error($sformatf("q_wptr_gray[%0d] cleared while q_port_halt was low", c));
            else if (!seen_between(ACK, halt_edge, edge_count - 2))
              error($sformatf("q_wptr_gray[%0d] cleared before q_fab_ack was seen", c));
            written[c] = 0;
          end else begin
            error($sformatf("q_wptr_gray[%0d] moved from %h to %h, not one Gray step", c, wptr_last[c], wptr[c]));
          end
        end
        step = 8'(written[c]) - from_gray(wptr[c]);
        if (!(halt && clear) && int'(step) > POINTER_LAG_ROWS)
          error($sformatf("q_wptr_gray[%0d] stands at row %0d, but %0d rows were written", c, from_gray(wptr[c]),
                          written[c]));
      end

      // clear
      if (clear && !clear_last) begin
        if (!seen_between(ACK, halt_edge, edge_count - 2))
          error("q_port_clear rose before q_fab_ack was seen");
        // the fabric has stopped reading, and the rows still queued are dropped
        pointers_known = 1;
        for (int c = 0; c < 3; c++) begin
          written[c] = 0;
          drop_rows(c);
        end
      end
      if (clear && !pointers_zero)
        error($sformatf("q_port_clear is high with write pointers %h", wptr));

      // run
      if (!halt && halt_last) begin
        if (clear)
          error("q_port_clear still high after q_port_halt fell");
        if (!(seen_at(CLEAR, edge_count - 2) && seen_at(CLEAR, edge_count - 3)) &&
            !(seen_at(CLEAR, edge_count - 3) && seen_at(CLEAR, edge_count - 4)))
          error("q_port_halt fell before q_fab_clear was seen for two port cycles");
        if (seen_at(REQUEST, edge_count - 2) && seen_at(REQUEST, edge_count - 3))
          error("q_port_halt fell while q_fab_req was high");
        if (reset_high_samples < 2)
          error("q_port_halt fell while rst_port_n was low");
        for (int c = 0; c < 3; c++) begin
          first_row[c] = 1;
          padded[c] = 0;
        end
        // a request already on its way through the synchronizer halts the port again
        reset_since_run = 0;
        request_since_run = seen_between(REQUEST, edge_count - 1, edge_count);
        runs++;
      end

      // region in use
      for (int c = 0; c < 3; c++) begin
        if (region[c] != region_last[c] && !(halt && reset_since_run))
          error($sformatf("q_region[%0d] changed from %02h to %02h outside a port restart", c, region_last[c],
                          region[c]));
        if (!halt && !agent.restarting && region[c] != agent.model.region_in_use[c][4:0])
          error($sformatf("q_region[%0d] is %02h, expected %02h", c, region[c], agent.model.region_in_use[c]));
      end

      halt_last = halt;
      clear_last = clear;
      for (int c = 0; c < 3; c++) begin
        wptr_last[c] = wptr[c];
        region_last[c] = region[c];
      end

      // credit
      if (!reset_n || halt || agent.restarting)
        drop_reads();
      else
        for (int c = 0; c < 3; c++)
          check_credit(c);
    endfunction

    // one fabric cycle with at most one row read
    function void fabric_cycle(logic halt_seen, logic clear_seen, logic [2:0][7:0] wptr_seen,
                               logic [2:0][4:0] region_pins, realtime now);
      int channel;
      int available;
      int address;
      lrx_channel_queue lane;
      if (fabric_reset) begin
        fab_req = 1;
        fab_ack = 0;
        fab_clear = 0;
        running = 0;
        return;
      end

      // restart handshake
      if (fab_req && halt_seen === 1'b1)
        fab_req = 0;
      if (running && halt_seen === 1'b1)
        running = 0;
      if (!running) begin
        if (halt_seen === 1'b1 && !fab_ack) begin
          fab_ack = 1;
        end else if (fab_ack && halt_seen === 1'b1 && clear_seen === 1'b1 && !fab_clear) begin
          for (int c = 0; c < 3; c++) begin
            rptr[c] = '0;
            drop_rows(c);
          end
          fab_clear = 1;
        end else if (fab_ack && halt_seen === 1'b0) begin
          fab_ack = 0;
          fab_clear = 0;
          for (int c = 0; c < 3; c++)
            fabric_region[c] = region_pins[c];
          running = 1;
          fabric_runs++;
        end
      end
      if (!running || !random.chance(read_percent))
        return;

      // round robin over channels with rows
      for (int i = 1; i <= 3; i++) begin
        channel = (last_channel + i) % 3;
        available = int'(from_gray(wptr_seen[channel]) - rptr[channel]);
        if (available > rows_of(fabric_region[channel])) begin
          error($sformatf("channel %0d: write pointer %0d rows ahead of the read pointer in a %0d-row region",
                          channel, available, rows_of(fabric_region[channel])));
          continue;
        end
        if (available == 0)
          continue;
        lane = queues[channel];
        address = base_of(fabric_region[channel]) + int'(rptr[channel]) % rows_of(fabric_region[channel]);
        if (!row_valid[address])
          error($sformatf("channel %0d: row %0d read before it was written", channel, address));
        if (lane.row.size() == 0) begin
          error($sformatf("channel %0d: row %0d read, but no row is waiting", channel, address));
        end else begin
          if (lane.address[0] != address || lane.row[0] !== memory[address])
            error($sformatf("channel %0d: row %0d read, expected row %0d %064h", channel, address,
                            lane.address[0], lane.row[0]));
          void'(lane.address.pop_front());
          void'(lane.row.pop_front());
        end
        if (agent.trace)
          $display("%0.3f ns fabric reads channel %0d row %0d, write pointer %0d, read pointer %0d", now, channel,
                   address, from_gray(wptr_seen[channel]), rptr[channel]);
        row_valid[address] = 0;
        rptr[channel] = rptr[channel] + 8'd1;
        lane.read_time.push_back(now);
        lane.read_edges.push_back(0);
        rows_read++;
        last_channel = channel;
        break;
      end
    endfunction
  endclass

  // one port node alone on the ring
  class lrx_node_ring_agent;
    lrx_ring_model model;
    lrx_random random;
    int node;
    lrx_ring_request waiting[$];
    lrx_ring_request flight[$];
    lrx_ring_request current;
    int byte_index;
    bit judging;
    longint cycle;
    logic [7:0] frame[3];
    int frame_index;
    longint frame_cycle;
    longint frames_checked;

    function new(int node_index, lrx_port_model port_model, int seed);
      model = new();
      model.ports[node_index] = port_model;
      node = node_index;
      random = new(seed * 37 + 11);
      current = null;
      byte_index = 0;
      judging = 0;
      cycle = 0;
      frame_index = 0;
      frame_cycle = 0;
      frames_checked = 0;
    endfunction

    function lrx_ring_request post(bit write, int target, logic [7:0] address, logic [7:0] data, bit done = 0);
      lrx_ring_request request;
      logic [7:0] result;
      logic [7:0] known;
      request = new();
      request.write = write;
      request.done = done;
      request.node = target;
      request.address = address;
      request.data = data;
      if (!done && target == node) begin
        model.serve(write, target, address, data, result, known);
        request.expect_first = {write, 1'b1, 2'b00, 4'(target)};
        request.expect_data = result;
        request.expect_mask = known;
      end else begin
        request.expect_first = {write, done, 2'b00, 4'(target)};
        request.expect_data = data;
        request.expect_mask = 8'hff;
      end
      waiting.push_back(request);
      return request;
    endfunction

    function bit busy();
      return waiting.size() > 0 || flight.size() > 0 || current != null;
    endfunction

    function void check_frame();
      lrx_ring_request request;
      if (flight.size() == 0) begin
        fail($sformatf("ring: frame %02h %02h %02h left the node, but none is due", frame[0], frame[1], frame[2]));
        return;
      end
      request = flight.pop_front();
      request.result = frame[2];
      request.finished = 1;
      frames_checked++;
      if (frame[0] !== request.expect_first || frame[1] !== request.address ||
          ((frame[2] ^ request.expect_data) & request.expect_mask) != 8'h00)
        fail($sformatf("ring: %s returned %02h %02h %02h, expected %02h %02h %02h (mask %02h)", request.describe(),
                       frame[0], frame[1], frame[2], request.expect_first, request.address, request.expect_data,
                       request.expect_mask));
      else if (frame_cycle - request.sent_cycle != NODE_LATENCY)
        fail($sformatf("ring: %s took %0d rclk cycles through the node, expected %0d", request.describe(),
                       frame_cycle - request.sent_cycle, NODE_LATENCY));
    endfunction

    function void ring_cycle(input bit reset_n, input logic out_valid, input logic out_first,
                             input logic [7:0] out_data, output logic in_valid, output logic in_first,
                             output logic [7:0] in_data);
      cycle++;
      in_valid = 0;
      in_first = 0;
      in_data = 8'(random.next());
      if (!reset_n) begin
        frame_index = 0;
        return;
      end
      if (judging) begin
        if ($isunknown(out_valid))
          fail("ring: ring_out_valid is unknown");
        if (out_valid === 1'b1) begin
          if (out_first === 1'b1) begin
            if (frame_index != 0)
              fail("ring: frame cut short by a new first byte");
            frame[0] = out_data;
            frame_index = 1;
            frame_cycle = cycle;
          end else if (frame_index == 0) begin
            fail($sformatf("ring: byte %02h outside a frame", out_data));
          end else begin
            frame[frame_index] = out_data;
            frame_index++;
            if (frame_index == 3) begin
              check_frame();
              frame_index = 0;
            end
          end
        end else if (frame_index != 0) begin
          fail("ring: gap inside a frame");
          frame_index = 0;
        end
      end
      judging = 1;

      // driver
      if (current == null && waiting.size() > 0) begin
        current = waiting.pop_front();
        byte_index = 0;
      end
      if (current != null) begin
        in_valid = 1;
        in_first = (byte_index == 0);
        case (byte_index)
          0: begin
            in_data = {current.write, current.done, 2'b00, 4'(current.node)};
            current.sent_cycle = cycle;
          end
          1: in_data = current.address;
          default: in_data = current.data;
        endcase
        byte_index++;
        if (byte_index == 3) begin
          flight.push_back(current);
          current = null;
        end
      end
    endfunction
  endclass

endpackage
