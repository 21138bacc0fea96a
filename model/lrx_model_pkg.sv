`timescale 1ns / 1ps

package lrx_model_pkg;

  import lrx_pkg::*;

  localparam int MATCH_ENTRIES = 64;
  localparam int QUEUE_ROWS = 128;
  localparam int COUNTER_MAX = 255;

  // ring registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_REGION0 = 8'h01;
  localparam logic [7:0] ADDR_REGION1 = 8'h02;
  localparam logic [7:0] ADDR_REGION2 = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_MISMATCH_COUNT = 8'h05;
  localparam logic [7:0] ADDR_ORPHAN_COUNT = 8'h06;
  localparam logic [7:0] ADDR_QUEUE_RUN = 8'h01;

  // status bits
  localparam int STATUS_MISMATCH = 0;
  localparam int STATUS_ORPHAN = 1;
  localparam int STATUS_OVERFLOW = 2;
  localparam int STATUS_BAD_TYPE = 3;
  localparam int STATUS_BAD_LENGTH = 4;
  localparam int STATUS_BAD_CONFIG = 5;

  // header fields
  function automatic logic [3:0] slot_type(logic [31:0] slot);
    return slot[TYPE_MSB:TYPE_LSB];
  endfunction

  function automatic int length_field(logic [31:0] slot);
    return int'(slot[LENGTH_MSB:LENGTH_LSB]);
  endfunction

  function automatic int data_slots_of(logic [31:0] header);
    int length;
    length = length_field(header);
    return (length > MAX_DATA_SLOTS) ? MAX_DATA_SLOTS : length;
  endfunction

  function automatic int packet_slots_of(logic [31:0] header);
    return HEADER_SLOTS + data_slots_of(header);
  endfunction

  function automatic int channel_of_type(logic [3:0] packet_type);
    if (packet_type >= 4 && packet_type <= 7)
      return int'(CHANNEL_RESPONSE);
    if (packet_type >= 8 && packet_type <= 11)
      return int'(CHANNEL_ATOMIC);
    return int'(CHANNEL_REQUEST);
  endfunction

  function automatic bit is_response(logic [3:0] packet_type);
    return packet_type >= 4 && packet_type <= 7;
  endfunction

  function automatic logic [31:0] make_header(int packet_type, int length, int opaque, int tag);
    logic [31:0] header;
    header = '0;
    header[TYPE_MSB:TYPE_LSB] = packet_type[3:0];
    header[LENGTH_MSB:LENGTH_LSB] = length[6:0];
    header[20:8] = opaque[12:0];
    header[TAG_MSB:TAG_LSB] = tag[7:0];
    return header;
  endfunction

  // region registers
  function automatic int region_rows(logic [7:0] region);
    case (region[1:0])
      2'd0: return 16;
      2'd1: return 32;
      2'd2: return 64;
      default: return 0;
    endcase
  endfunction

  function automatic int region_base(logic [7:0] region);
    return 16 * int'(region[4:2]);
  endfunction

  function automatic bit region_config_valid(logic [7:0] region0, logic [7:0] region1, logic [7:0] region2);
    logic [7:0] regions[3];
    int first[3];
    int last[3];
    regions[0] = region0;
    regions[1] = region1;
    regions[2] = region2;
    for (int c = 0; c < 3; c++) begin
      if (regions[c][1:0] == 2'd3)
        return 0;
      if (region_base(regions[c]) % region_rows(regions[c]) != 0)
        return 0;
      first[c] = region_base(regions[c]);
      last[c] = first[c] + region_rows(regions[c]);
      if (last[c] > QUEUE_ROWS)
        return 0;
    end
    for (int a = 0; a < 3; a++)
      for (int b = a + 1; b < 3; b++)
        if (first[a] < last[b] && first[b] < last[a])
          return 0;
    return 1;
  endfunction

  function automatic int initial_credit_of(logic [7:0] region);
    return 8 * region_rows(region) - RESERVE_SLOTS;
  endfunction

  class lrx_packet;
    int channel;
    int total;
    logic [31:0] slots[$];
    int drained;
    realtime start_time;
    realtime end_time;
    bit old;
    bit abandoned;

    function new(int channel_index, logic [31:0] header, realtime now);
      channel = channel_index;
      total = packet_slots_of(header);
      drained = 0;
      start_time = now;
      end_time = 0;
      old = 0;
      abandoned = 0;
      slots.push_back(header);
    endfunction

    function bit complete();
      return slots.size() == total;
    endfunction
  endclass

  class lrx_matcher_model;
    logic [7:0] entries[$];
    logic [7:0] retired[$];
    bit retired_beside[$];
    int mismatch_count;
    int orphan_count;
    bit mismatch_seen;
    bit orphan_seen;
    bit overflow_seen;

    function new();
      mismatch_count = 0;
      orphan_count = 0;
      mismatch_seen = 0;
      orphan_seen = 0;
      overflow_seen = 0;
    endfunction

    function void enter(logic [7:0] tag);
      if (entries.size() >= MATCH_ENTRIES)
        overflow_seen = 1;
      else
        entries.push_back(tag);
    endfunction

    // A tag retired by the second response of a word, after the first also
    // retired one, is marked to be reported beside it in the same cycle.
    function bit compare(logic [7:0] tag, bit beside = 0);
      if (entries.size() == 0) begin
        orphan_seen = 1;
        if (orphan_count < COUNTER_MAX)
          orphan_count++;
        return 0;
      end
      if (entries[0] == tag) begin
        retired.push_back(entries.pop_front());
        retired_beside.push_back(beside);
        return 1;
      end
      mismatch_seen = 1;
      if (mismatch_count < COUNTER_MAX)
        mismatch_count++;
      return 0;
    endfunction

    // port reset
    function void port_reset();
      entries.delete();
      retired.delete();
      retired_beside.delete();
      mismatch_count = 0;
      orphan_count = 0;
    endfunction
  endclass

  class lrx_channel_record;
    lrx_packet packets[$];
    bit open;
    int offset;
    bit restart_pending;
    bit bound_suspended;
    int outstanding;
    int delivered;
    int lost;

    function new();
      open = 0;
      offset = 0;
      restart_pending = 1;
      bound_suspended = 0;
      outstanding = 0;
      delivered = 0;
      lost = 0;
    endfunction
  endclass

  // one port, from its pins to its egress
  class lrx_port_model;
    int port;
    lrx_matcher_model matcher;
    lrx_channel_record channels[3];
    lrx_packet open_packet;
    int remaining;
    bit bad_type_seen;
    bit bad_length_seen;
    bit bad_config_seen;
    logic [5:0] status_unknown;
    logic [7:0] region_registers[3];
    logic [7:0] region_in_use[3];
    realtime reset_time;
    realtime restart_done_time;
    bit restart_done_known;

    // A link delays the words, so their response tags are kept and compared
    // when the word reaches the pins.
    bit compare_at_pins;
    logic [7:0] word_responses[$];

    int type_count[16];
    int header_position_count[8];
    int reserved_position_count[8];
    int pair_count;
    int zero_length_count;
    int full_length_count;
    int two_header_words;
    int split_header_count;
    int header_count;

    function new(int port_index);
      port = port_index;
      matcher = new();
      for (int c = 0; c < 3; c++)
        channels[c] = new();
      open_packet = null;
      remaining = 0;
      bad_type_seen = 0;
      bad_length_seen = 0;
      bad_config_seen = 0;
      status_unknown = '0;
      region_registers[0] = {3'b000, REGION0_RESET};
      region_registers[1] = {3'b000, REGION1_RESET};
      region_registers[2] = {3'b000, REGION2_RESET};
      for (int c = 0; c < 3; c++)
        region_in_use[c] = region_registers[c];
      reset_time = 0;
      restart_done_time = 0;
      restart_done_known = 0;
      compare_at_pins = 0;
      for (int i = 0; i < 16; i++)
        type_count[i] = 0;
      for (int i = 0; i < 8; i++) begin
        header_position_count[i] = 0;
        reserved_position_count[i] = 0;
      end
      pair_count = 0;
      zero_length_count = 0;
      full_length_count = 0;
      two_header_words = 0;
      split_header_count = 0;
      header_count = 0;
    endfunction

    function int initial_credit(int channel);
      return initial_credit_of(region_in_use[channel]);
    endfunction

    function int region_slots(int channel);
      return 8 * region_rows(region_in_use[channel]);
    endfunction

    function logic [7:0] status();
      logic [7:0] value;
      value = '0;
      value[STATUS_MISMATCH] = matcher.mismatch_seen;
      value[STATUS_ORPHAN] = matcher.orphan_seen;
      value[STATUS_OVERFLOW] = matcher.overflow_seen;
      value[STATUS_BAD_TYPE] = bad_type_seen;
      value[STATUS_BAD_LENGTH] = bad_length_seen;
      value[STATUS_BAD_CONFIG] = bad_config_seen;
      return value;
    endfunction

    function void clear_status(logic [7:0] mask);
      if (mask[STATUS_MISMATCH])
        matcher.mismatch_seen = 0;
      if (mask[STATUS_ORPHAN])
        matcher.orphan_seen = 0;
      if (mask[STATUS_OVERFLOW])
        matcher.overflow_seen = 0;
      if (mask[STATUS_BAD_TYPE])
        bad_type_seen = 0;
      if (mask[STATUS_BAD_LENGTH])
        bad_length_seen = 0;
      if (mask[STATUS_BAD_CONFIG])
        bad_config_seen = 0;
      status_unknown &= ~mask[5:0];
    endfunction

    // a word taken at the pins, after the tag of the same cycle
    function void take_word(logic [255:0] word, realtime now);
      lrx_channel_record record;
      logic [31:0] slot;
      logic [3:0] packet_type;
      int channel;
      int headers;
      int hits;
      headers = 0;
      hits = 0;
      for (int i = 0; i < SLOTS; i++) begin
        slot = word[SLOT_BITS*i +: SLOT_BITS];
        if (remaining == 0) begin
          packet_type = slot_type(slot);
          if (packet_type == 4'd0)
            continue;
          channel = channel_of_type(packet_type);
          if (packet_type >= 4'd12) begin
            bad_type_seen = 1;
            reserved_position_count[i]++;
          end
          if (length_field(slot) > MAX_DATA_SLOTS)
            bad_length_seen = 1;
          if (is_response(packet_type) && compare_at_pins)
            word_responses.push_back(slot[TAG_MSB:TAG_LSB]);
          else if (is_response(packet_type) && matcher.compare(slot[TAG_MSB:TAG_LSB], hits > 0)) begin
            hits++;
            if (hits == 2)
              pair_count++;
          end
          open_packet = new(channel, slot, now);
          record = channels[channel];
          record.packets.push_back(open_packet);
          record.outstanding++;
          remaining = open_packet.total - 1;
          headers++;
          header_count++;
          type_count[packet_type]++;
          header_position_count[i]++;
          if (length_field(slot) == 0)
            zero_length_count++;
          if (length_field(slot) == MAX_DATA_SLOTS)
            full_length_count++;
          if (i > SLOTS - HEADER_SLOTS)
            split_header_count++;
        end else begin
          open_packet.slots.push_back(slot);
          record = channels[open_packet.channel];
          record.outstanding++;
          remaining--;
        end
        if (remaining == 0) begin
          open_packet.end_time = now;
          open_packet = null;
        end
      end
      if (headers > 1)
        two_header_words++;
    endfunction

    // response headers of one word at the pins, in slot order
    function void compare_responses(logic [1:0] valid, logic [1:0][7:0] tags);
      int hits;
      hits = 0;
      for (int i = 0; i < 2; i++)
        if (valid[i] && matcher.compare(tags[i], hits > 0)) begin
          hits++;
          if (hits == 2)
            pair_count++;
        end
    endfunction

    // port reset seen by the neighbor
    function void port_restart(realtime now);
      lrx_channel_record record;
      if (open_packet != null)
        open_packet.abandoned = 1;
      open_packet = null;
      remaining = 0;
      matcher.port_reset();
      for (int c = 0; c < 3; c++) begin
        record = channels[c];
        foreach (record.packets[i])
          record.packets[i].old = 1;
        record.outstanding = 0;
      end
    endfunction

    // queue restart begins
    function void queue_reset(bit fabric, realtime now);
      lrx_channel_record record;
      reset_time = now;
      restart_done_known = 0;
      for (int c = 0; c < 3; c++) begin
        record = channels[c];
        record.restart_pending = 1;
        if (fabric)
          record.bound_suspended = 1;
      end
    endfunction

    // first credit after a queue restart
    function void restart_done(realtime now);
      restart_done_time = now;
      restart_done_known = 1;
    endfunction

    // region capture at a port restart
    function void capture_regions();
      if (region_config_valid(region_registers[0], region_registers[1], region_registers[2])) begin
        for (int c = 0; c < 3; c++)
          region_in_use[c] = region_registers[c];
      end else begin
        bad_config_seen = 1;
        status_unknown[STATUS_BAD_CONFIG] = 0;
      end
    endfunction

    function bit losable(lrx_packet packet);
      if (!restart_done_known)
        return 1;
      return packet.start_time < restart_done_time;
    endfunction

    function void lose_front(int channel);
      lrx_channel_record record;
      lrx_packet packet;
      record = channels[channel];
      packet = record.packets.pop_front();
      if (!packet.old)
        record.outstanding -= packet.slots.size() - packet.drained;
      record.lost++;
    endfunction

    function string packet_name(lrx_packet packet);
      return $sformatf("packet %08h (%0d slots, sent at %0.3f ns)", packet.slots[0], packet.total, packet.start_time);
    endfunction

    // a row taken from the egress
    function string take_row(logic [255:0] row, int channel, bit restart, bit presented_after_reset, realtime now);
      lrx_channel_record record;
      lrx_packet packet;
      logic [31:0] slot;
      int found;
      string where;
      record = channels[channel];
      where = $sformatf("channel %0d row %064h", channel, row);

      if (restart && presented_after_reset) begin
        if (!record.restart_pending)
          return {"eg_restart without a queue restart, ", where};
        record.restart_pending = 0;
        record.bound_suspended = 0;
      end

      if (restart) begin
        if (record.open) begin
          lose_front(channel);
          record.open = 0;
        end
        slot = row[31:0];
        if (slot_type(slot) == 4'd0)
          return {"first row after a restart does not start with a header, ", where};
        found = -1;
        foreach (record.packets[i])
          if (found < 0 && record.packets[i].slots[0] === slot)
            found = i;
        if (found < 0) begin
          return $sformatf("first row after a restart starts with header %08h, not sent on %s", slot, where);
        end
        for (int i = 0; i < found; i++) begin
          if (!losable(record.packets[0]))
            return $sformatf("%s lost at a queue restart although sent after the restart ended (%0.3f ns), %s",
                             packet_name(record.packets[0]), restart_done_time, where);
          lose_front(channel);
        end
      end

      for (int i = 0; i < SLOTS; i++) begin
        slot = row[SLOT_BITS*i +: SLOT_BITS];
        if (!record.open) begin
          if (slot_type(slot) == 4'd0) begin
            for (int k = i + 1; k < SLOTS; k++)
              if (slot_type(row[SLOT_BITS*k +: SLOT_BITS]) != 4'd0)
                return $sformatf("slot %0d after the pad in slot %0d is not idle, %s", k, i, where);
            break;
          end
          if (record.packets.size() == 0)
            return $sformatf("slot %0d holds header %08h, but no packet is expected on %s", i, slot, where);
          packet = record.packets[0];
          if (packet.slots[0] !== slot) begin
            found = -1;
            foreach (record.packets[j])
              if (found < 0 && record.packets[j].slots[0] === slot)
                found = j;
            if (found > 0)
              return $sformatf("slot %0d holds header %08h, %0d packets after the expected %s (packets lost), %s",
                               i, slot, found, packet_name(packet), where);
            return $sformatf("slot %0d holds %08h, expected the header of %s, %s", i, slot, packet_name(packet), where);
          end
          if (!restart && record.restart_pending && restart_done_known && packet.start_time > restart_done_time)
            return $sformatf("first row of %s after a queue restart has no eg_restart, %s", packet_name(packet), where);
          record.open = 1;
          record.offset = 0;
        end
        packet = record.packets[0];
        if (record.offset >= packet.slots.size())
          return $sformatf("slot %0d holds %08h, beyond the %0d slots sent of %s, %s",
                           i, slot, packet.slots.size(), packet_name(packet), where);
        if (packet.slots[record.offset] !== slot)
          return $sformatf("slot %0d holds %08h, expected %08h (slot %0d of %s), %s",
                           i, slot, packet.slots[record.offset], record.offset, packet_name(packet), where);
        record.offset++;
        packet.drained++;
        if (!packet.old)
          record.outstanding--;
        if (record.offset == packet.total) begin
          void'(record.packets.pop_front());
          record.open = 0;
          record.delivered++;
        end
      end
      return "";
    endfunction

    function int pending_packets();
      lrx_channel_record record;
      int count;
      count = 0;
      for (int c = 0; c < 3; c++) begin
        record = channels[c];
        count += record.packets.size();
      end
      return count;
    endfunction

    // undelivered packets at the end
    function string leftover();
      lrx_channel_record record;
      lrx_packet packet;
      for (int c = 0; c < 3; c++) begin
        record = channels[c];
        foreach (record.packets[i]) begin
          packet = record.packets[i];
          if (!record.restart_pending || !(packet.abandoned || losable(packet)))
            return $sformatf("channel %0d: %s was not delivered (%0d packets left)", c, packet_name(packet),
                             record.packets.size());
        end
      end
      return "";
    endfunction
  endclass

  // ring registers of the top and of every port node
  class lrx_ring_model;
    lrx_port_model ports[PORTS];
    logic [7:0] queue_run;

    function new();
      queue_run = 8'hff;
    endfunction

    function void ring_reset();
      lrx_port_model port;
      for (int k = 0; k < PORTS; k++) begin
        port = ports[k];
        port.region_registers[0] = {3'b000, REGION0_RESET};
        port.region_registers[1] = {3'b000, REGION1_RESET};
        port.region_registers[2] = {3'b000, REGION2_RESET};
        port.clear_status(8'hff);
      end
    endfunction

    // byte 2 of the returned frame and its known bits
    function void serve(bit write, int node, logic [7:0] address, logic [7:0] data,
                        output logic [7:0] result, output logic [7:0] known);
      lrx_port_model port;
      result = write ? data : 8'h00;
      known = 8'hff;
      if (node == int'(TOP_NODE)) begin
        if (!write) begin
          if (address == ADDR_ID)
            result = 8'h08;
          else if (address == ADDR_QUEUE_RUN)
            result = queue_run;
        end
        return;
      end
      port = ports[node];
      if (write) begin
        if (address >= ADDR_REGION0 && address <= ADDR_REGION2)
          port.region_registers[address - ADDR_REGION0] = data;
        else if (address == ADDR_STATUS)
          port.clear_status(data);
        return;
      end
      case (address)
        ADDR_ID: result = 8'(node);
        ADDR_REGION0, ADDR_REGION1, ADDR_REGION2: result = port.region_registers[address - ADDR_REGION0];
        ADDR_STATUS: begin
          result = port.status();
          known = ~{2'b00, port.status_unknown};
        end
        ADDR_MISMATCH_COUNT: result = 8'(port.matcher.mismatch_count);
        ADDR_ORPHAN_COUNT: result = 8'(port.matcher.orphan_count);
        default: result = 8'h00;
      endcase
    endfunction
  endclass

endpackage
