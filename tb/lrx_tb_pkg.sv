`timescale 1ns / 1ps

package lrx_tb_pkg;

  import lrx_pkg::*;
  import lrx_model_pkg::*;

  // The partition bench takes a row at its read, and its own queue side
  // checks credit exactly, so the agent's check there allows this many rows.
  localparam int HIDDEN_ROWS = 4;

  // rows held by the top's read side, and port cycles from a read to its credit
  localparam int READ_AHEAD_ROWS = 5;
  localparam int READ_CREDIT_CYCLES = 6;

  localparam int RESTART_RISE_CYCLES = 4;
  localparam int RESTART_WORDS_TO_END = 16;
  localparam int STALL_LIMIT = 400;

  int error_count = 0;
  realtime first_error_time = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error_time = $realtime;
    if (error_count <= 10)
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
  endfunction

  class lrx_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9e3779b9;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      if (percent <= 0)
        return 0;
      if (percent >= 100)
        return 1;
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // A scripted tag is used as given. TAG_NEXT takes the neighbor's oldest
  // waiting tag, or enters a new one with the header, and TAG_FRESH always
  // enters a new one in the cycle of the header.
  localparam int TAG_NEXT = -1;
  localparam int TAG_FRESH = -2;

  class lrx_packet_spec;
    int packet_type;
    int length;
    int tag;
    int gap_before;
    bit align;

    function new(int packet_type_value, int length_value, int tag_value = TAG_NEXT, int gap = 0, bit word_start = 0);
      packet_type = packet_type_value;
      length = length_value;
      tag = tag_value;
      gap_before = gap;
      align = word_start;
    endfunction
  endclass

  // Credit balance of one channel at the pins. A row taken from the egress
  // may hold credit back for READ_CREDIT_CYCLES rising port edges. A balance
  // outside its bounds is kept until rows taken later show enough pad slots
  // that were already in the queue, and fails once no such row can come.
  class lrx_credit_ledger;
    realtime taken_time[$];
    int taken_edges[$];
    realtime pending_time[$];
    int pending_amount[$];
    int pending_explained[$];
    bit pending_excess[$];
    bit taken_since_pending;
    bit armed;

    function new();
      taken_since_pending = 0;
      armed = 0;
    endfunction

    function void restart();
      pending_time.delete();
      pending_amount.delete();
      pending_explained.delete();
      pending_excess.delete();
      armed = 0;
    endfunction

    function void note(realtime now, int amount, bit excess);
      int last;
      last = pending_time.size() - 1;
      if (last >= 0 && !taken_since_pending && pending_excess[last] == excess && pending_amount[last] >= amount)
        return;
      pending_time.push_back(now);
      pending_amount.push_back(amount);
      pending_explained.push_back(0);
      pending_excess.push_back(excess);
      taken_since_pending = 0;
    endfunction

    // pad slots of a row whose last real slot was sent at sent_time
    function void explain(int pad, realtime sent_time);
      realtime times[$];
      int amounts[$];
      int explained[$];
      bit excess[$];
      taken_since_pending = 1;
      foreach (pending_time[i]) begin
        if (pad > 0 && pending_time[i] > sent_time)
          pending_explained[i] += pad;
        if (pending_explained[i] < pending_amount[i]) begin
          times.push_back(pending_time[i]);
          amounts.push_back(pending_amount[i]);
          explained.push_back(pending_explained[i]);
          excess.push_back(pending_excess[i]);
        end
      end
      pending_time = times;
      pending_amount = amounts;
      pending_explained = explained;
      pending_excess = excess;
    endfunction
  endclass

  class lrx_port_agent;
    int port;
    lrx_port_model model;
    lrx_random random;

    // sender settings
    bit sending;
    int load_percent;
    int gap_percent;
    int gap_max;
    int invalid_percent;
    int restart_word_percent;
    int restart_invalid_percent;
    int length_min;
    int length_max;
    int zero_percent;
    int full_percent;
    int type_weight[16];
    int tag_percent;
    int tag_limit;
    int idle_data_percent;
    bit tag_on_restart_exit;
    bit tags_to_restart;
    lrx_packet_spec script[$];
    logic [7:0] tag_script[$];

    bit trace;

    // egress settings
    int ready_percent;
    realtime flush_deadline;

    // sender state
    bit judging;
    bit restarting;
    bit reset_since_exit;
    int reset_low_cycles;
    int restart_words;
    int credit[3];
    bit active;
    int index;
    int total;
    int channel_now;
    int gap_remaining;
    bit script_gap_loaded;
    lrx_packet_spec candidate[3];
    int opaque;
    logic [7:0] tags_waiting[$];
    bit tag_claimed;
    logic [7:0] claimed_tag;
    bit tag_due;
    bit match_checking;
    bit awaiting_first_credit;
    int quiet_cycles;
    int word_slots;
    int word_payload;
    int max_excess;
    longint cycle;

    // tags at the pins while nbr_credit_restart is high
    int dropped_tags;
    int stale_tags;

    // neighbor link, port cycles each way
    int link_out;
    int link_in;
    logic link_restart[$];
    logic [2:0][5:0] link_credit[$];
    logic [1:0] link_match_valid[$];
    logic [1:0][7:0] link_match_tag[$];
    logic link_word_valid[$];
    logic link_word_restart[$];
    logic [255:0] link_word[$];
    logic link_tag_valid[$];
    logic [7:0] link_tag[$];
    logic [1:0] link_response_valid[$];
    logic [1:0][7:0] link_response_tag[$];
    logic pin_restart_last;
    bit pin_restart_words[2];

    // credit at the pins against the egress
    bit egress_credit;
    lrx_credit_ledger ledger[3];
    int worst_excess;
    int worst_shortfall;

    // throughput window
    bit window_open;
    longint window_cycles;
    longint window_slots;
    longint window_payload;

    // egress state
    bit fabric_judging;
    bit fabric_in_reset;
    bit first_fabric_cycle;
    bit hold_pending;
    logic [255:0] held_data;
    logic [1:0] held_channel;
    logic held_restart;
    realtime presented_time;
    int presented_channel;
    int stall_cycles;
    longint rows_taken;
    bit logging_rows;
    logic [255:0] logged_rows[$];
    int logged_channels[$];

    // first rows after a marked port reset
    realtime fresh_rows_after;
    realtime fresh_restart_time;
    bit fresh_row_seen[3];

    function new(int port_index, int seed);
      port = port_index;
      model = new(port_index);
      model.compare_at_pins = 1;
      random = new(seed * 7919 + port_index * 104729 + 17);
      sending = 0;
      load_percent = 100;
      gap_percent = 0;
      gap_max = 0;
      invalid_percent = 0;
      restart_word_percent = 0;
      restart_invalid_percent = 0;
      length_min = 0;
      length_max = MAX_DATA_SLOTS;
      zero_percent = 10;
      full_percent = 10;
      for (int t = 0; t < 16; t++)
        type_weight[t] = (t >= 1 && t <= 11) ? 1 : 0;
      tag_percent = 50;
      tag_limit = 24;
      idle_data_percent = 12;
      tag_on_restart_exit = 0;
      tags_to_restart = 0;
      trace = 0;
      ready_percent = 100;
      flush_deadline = 0;
      judging = 0;
      restarting = 1;
      reset_since_exit = 1;
      reset_low_cycles = 0;
      restart_words = 0;
      for (int c = 0; c < 3; c++) begin
        credit[c] = 0;
        candidate[c] = null;
      end
      active = 0;
      index = 0;
      total = 0;
      channel_now = 0;
      gap_remaining = 0;
      script_gap_loaded = 0;
      opaque = 0;
      tag_claimed = 0;
      claimed_tag = '0;
      tag_due = 0;
      match_checking = 0;
      awaiting_first_credit = 1;
      quiet_cycles = 0;
      word_slots = 0;
      word_payload = 0;
      max_excess = -1000;
      cycle = 0;
      dropped_tags = 0;
      stale_tags = 0;
      link_out = 0;
      link_in = 0;
      pin_restart_last = 1;
      pin_restart_words[0] = 0;
      pin_restart_words[1] = 0;
      egress_credit = 0;
      for (int c = 0; c < 3; c++)
        ledger[c] = new();
      worst_excess = -1000;
      worst_shortfall = -1000;
      window_open = 0;
      window_cycles = 0;
      window_slots = 0;
      window_payload = 0;
      fabric_judging = 0;
      fabric_in_reset = 1;
      first_fabric_cycle = 0;
      hold_pending = 0;
      held_data = '0;
      held_channel = '0;
      held_restart = 0;
      presented_time = 0;
      presented_channel = -1;
      stall_cycles = 0;
      rows_taken = 0;
      logging_rows = 0;
      fresh_rows_after = 0;
      fresh_restart_time = 0;
      for (int c = 0; c < 3; c++)
        fresh_row_seen[c] = 0;
    endfunction

    // the link starts as after power-on: restart high, no credit, idle words
    function void set_link(int outward, int inward);
      link_out = outward;
      link_in = inward;
      for (int i = 0; i < outward; i++) begin
        link_restart.push_back(1'b1);
        link_credit.push_back('0);
        link_match_valid.push_back('0);
        link_match_tag.push_back('0);
      end
      for (int i = 0; i < inward; i++) begin
        link_word_valid.push_back(1'b0);
        link_word_restart.push_back(1'b0);
        link_word.push_back('0);
        link_tag_valid.push_back(1'b0);
        link_tag.push_back('0);
        link_response_valid.push_back('0);
        link_response_tag.push_back('0);
      end
    endfunction

    function bit link_delayed();
      return link_out > 0 || link_in > 0;
    endfunction

    function int tags_on_link();
      int count;
      count = 0;
      foreach (link_tag_valid[i])
        count += int'(link_tag_valid[i] === 1'b1);
      return count;
    endfunction

    // port cycles from an output at the pins to the neighbor's answer at the pins
    function int round_trip_cycles();
      return link_out + link_in + 1;
    endfunction

    // credit returned at the pins and not yet seen by the sender
    function int credit_on_link(int channel);
      int slots;
      slots = 0;
      foreach (link_credit[i])
        slots += int'(link_credit[i][channel]);
      return slots;
    endfunction

    function string name();
      return $sformatf("port %0d", port);
    endfunction

    function void error(string message);
      fail({name(), ": ", message});
    endfunction

    // events from the sequence
    function void port_reset_asserted(realtime now);
      match_checking = 0;
      reset_since_exit = 1;
      model.queue_reset(0, now);
      restart_ledgers();
    endfunction

    function void fabric_reset_asserted(realtime now);
      model.queue_reset(1, now);
      restart_ledgers();
    endfunction

    function void restart_ledgers();
      lrx_credit_ledger lane;
      for (int c = 0; c < 3; c++) begin
        lane = ledger[c];
        lane.restart();
      end
    endfunction

    // rising port edge
    function void port_edge(realtime now);
      lrx_credit_ledger lane;
      for (int c = 0; c < 3; c++) begin
        lane = ledger[c];
        foreach (lane.taken_edges[i])
          if (lane.taken_time[i] < now)
            lane.taken_edges[i]++;
      end
    endfunction

    function void fabric_reset_released();
      awaiting_first_credit = 1;
    endfunction

    function void send(int packet_type, int length, int tag = TAG_NEXT, int gap = 0, bit word_start = 0);
      lrx_packet_spec spec;
      spec = new(packet_type, length, tag, gap, word_start);
      script.push_back(spec);
    endfunction

    function void enter_tag(logic [7:0] tag);
      tag_script.push_back(tag);
    endfunction

    function int delivered();
      lrx_channel_record record;
      int count;
      count = 0;
      for (int c = 0; c < 3; c++) begin
        record = model.channels[c];
        count += record.delivered;
      end
      return count;
    endfunction

    function int lost();
      lrx_channel_record record;
      int count;
      count = 0;
      for (int c = 0; c < 3; c++) begin
        record = model.channels[c];
        count += record.lost;
      end
      return count;
    endfunction

    function bit idle();
      return !active && script.size() == 0 && gap_remaining == 0 && tag_script.size() == 0;
    endfunction

    // On a long link the neighbor sees a short reset's restart only after the
    // reset has ended, so a port reset counts until it sees that restart end.
    function bit ready_to_send();
      return !restarting && !reset_since_exit && !awaiting_first_credit;
    endfunction

    function bit credit_full();
      for (int c = 0; c < 3; c++)
        if (credit[c] != model.initial_credit(c))
          return 0;
      return 1;
    endfunction

    function real window_rate(real period_ns, bit payload);
      if (window_cycles == 0)
        return 0.0;
      return 32.0 * real'(payload ? window_payload : window_slots) / (real'(window_cycles) * period_ns);
    endfunction

    // packet generation
    function logic [31:0] idle_slot();
      logic [31:0] slot;
      slot = random.next();
      slot[TYPE_MSB:TYPE_LSB] = 4'd0;
      return random.chance(50) ? slot : 32'd0;
    endfunction

    function logic [31:0] data_slot();
      logic [31:0] slot;
      slot = random.next();
      if (random.chance(idle_data_percent))
        slot[TYPE_MSB:TYPE_LSB] = 4'd0;
      return slot;
    endfunction

    function int pick_length();
      if (random.chance(zero_percent))
        return 0;
      if (random.chance(full_percent))
        return MAX_DATA_SLOTS;
      return random.range(length_min, length_max);
    endfunction

    function lrx_packet_spec make_candidate(int channel);
      int weight_sum;
      int pick;
      int chosen;
      lrx_packet_spec spec;
      weight_sum = 0;
      for (int t = 1; t < 16; t++)
        if (channel_of_type(4'(t)) == channel)
          weight_sum += type_weight[t];
      if (weight_sum == 0)
        return null;
      pick = random.range(1, weight_sum);
      chosen = 0;
      for (int t = 1; t < 16; t++)
        if (chosen == 0 && channel_of_type(4'(t)) == channel) begin
          pick -= type_weight[t];
          if (pick <= 0)
            chosen = t;
        end
      if (is_response(4'(chosen))) begin
        if (tags_waiting.size() == 0)
          return null;
        spec = new(chosen, pick_length(), int'(tags_waiting.pop_front()));
      end else begin
        spec = new(chosen, pick_length(), random.range(0, 255));
      end
      return spec;
    endfunction

    function logic [31:0] begin_packet(lrx_packet_spec spec, int tag);
      logic [31:0] header;
      header = make_header(spec.packet_type, spec.length, opaque, tag);
      opaque = (opaque + 1) % 8192;
      channel_now = channel_of_type(4'(spec.packet_type));
      total = packet_slots_of(header);
      credit[channel_now] -= total;
      active = 1;
      index = 1;
      word_slots++;
      return header;
    endfunction

    // next packet at a free slot
    function bit start_packet(int slot_index, output logic [31:0] header);
      lrx_packet_spec spec;
      int channel;
      int tag;
      int eligible[$];
      header = '0;
      if (script.size() > 0) begin
        spec = script[0];
        if (!script_gap_loaded) begin
          script_gap_loaded = 1;
          if (spec.gap_before > 0) begin
            gap_remaining = spec.gap_before - 1;
            return 0;
          end
        end
        if (spec.align && slot_index != 0)
          return 0;
        channel = channel_of_type(4'(spec.packet_type));
        if (credit[channel] < HEADER_SLOTS + ((spec.length > MAX_DATA_SLOTS) ? MAX_DATA_SLOTS : spec.length))
          return 0;
        tag = spec.tag;
        if (is_response(4'(spec.packet_type)) && (tag == TAG_NEXT || tag == TAG_FRESH)) begin
          if (tag == TAG_NEXT && tags_waiting.size() > 0) begin
            tag = int'(tags_waiting.pop_front());
          end else begin
            if (tag_claimed)
              return 0;
            tag_claimed = 1;
            claimed_tag = 8'(random.next());
            tag = int'(claimed_tag);
          end
        end else if (tag < 0) begin
          tag = random.range(0, 255);
        end
        void'(script.pop_front());
        script_gap_loaded = 0;
        header = begin_packet(spec, tag);
        return 1;
      end
      if (!sending || !random.chance(load_percent))
        return 0;
      for (int c = 0; c < 3; c++) begin
        if (candidate[c] == null)
          candidate[c] = make_candidate(c);
        if (candidate[c] != null && credit[c] >= HEADER_SLOTS + candidate[c].length)
          eligible.push_back(c);
      end
      if (eligible.size() == 0)
        return 0;
      channel = eligible[random.range(0, eligible.size() - 1)];
      spec = candidate[channel];
      candidate[channel] = null;
      header = begin_packet(spec, spec.tag);
      return 1;
    endfunction

    function logic [31:0] next_slot();
      logic [31:0] slot;
      slot = (index < HEADER_SLOTS) ? random.next() : data_slot();
      index++;
      word_slots++;
      if (index > HEADER_SLOTS)
        word_payload++;
      if (index == total) begin
        active = 0;
        if (sending && script.size() == 0 && random.chance(gap_percent))
          gap_remaining = random.range(1, gap_max);
      end
      return slot;
    endfunction

    function void enter_restart(realtime now);
      if (!reset_since_exit)
        error("nbr_credit_restart rose without a port reset");
      restarting = 1;
      restart_words = 0;
      for (int c = 0; c < 3; c++) begin
        credit[c] = 0;
        candidate[c] = null;
      end
      active = 0;
      gap_remaining = 0;
      script_gap_loaded = 0;
      tags_waiting.delete();
      restart_ledgers();
      if (fresh_rows_after > fresh_restart_time)
        fresh_restart_time = now;
      model.port_restart(now);
      match_checking = 0;
    endfunction

    function void exit_restart(realtime now);
      restarting = 0;
      reset_since_exit = 0;
      match_checking = 1;
      awaiting_first_credit = 1;
      tag_due = tag_on_restart_exit;
      model.capture_regions();
    endfunction

    // Credit held by the sender plus slots not yet taken from the egress,
    // against the region less its reserve. Rows read ahead of the egress may
    // raise it, and rows taken but not yet credited may lower it. It is not
    // checked from a port reset at the pins until the restart ends.
    function void check_egress_credit(realtime now);
      lrx_channel_record record;
      lrx_credit_ledger lane;
      int balance;
      int upper;
      int lower;
      int ahead;
      for (int c = 0; c < 3; c++) begin
        record = model.channels[c];
        lane = ledger[c];
        while (lane.taken_edges.size() > 0 && lane.taken_edges[0] >= READ_CREDIT_CYCLES) begin
          void'(lane.taken_time.pop_front());
          void'(lane.taken_edges.pop_front());
        end
        if (record.bound_suspended) begin
          lane.restart();
          continue;
        end
        balance = credit[c] + credit_on_link(c) + record.outstanding + ((active && channel_now == c) ? total - index : 0)
                  - (model.region_slots(c) - RESERVE_SLOTS);
        ahead = READ_AHEAD_ROWS - ((presented_channel >= 0 && presented_channel != c) ? 1 : 0);
        upper = SLOTS * ahead;
        lower = -SLOTS * lane.taken_time.size();
        if (balance - upper > worst_excess)
          worst_excess = balance - upper;
        if (balance > upper)
          lane.note(now, balance - upper, 1);
        if (!lane.armed) begin
          lane.armed = balance >= lower;
        end else begin
          if (lower - balance > worst_shortfall)
            worst_shortfall = lower - balance;
          if (balance < lower)
            lane.note(now, lower - balance, 0);
        end
        if (balance - SLOTS * (presented_channel == c) > max_excess)
          max_excess = balance - SLOTS * (presented_channel == c);

        // no row left that could hold pads sent before the oldest entry
        if (lane.pending_time.size() > 0 && !record.open &&
            (record.packets.size() == 0 || record.packets[0].start_time >= lane.pending_time[0])) begin
          if (lane.pending_excess[0])
            error({$sformatf("channel %0d: at %0.3f ns credit plus slots not yet taken exceeded ", c,
                             lane.pending_time[0]),
                   $sformatf("the region less the reserve by %0d slots, beyond %0d rows held by the read side ",
                             lane.pending_amount[0] + SLOTS * ahead, ahead),
                   $sformatf("and %0d pad slots of rows then in the queue", lane.pending_explained[0])});
          else
            error({$sformatf("channel %0d: at %0.3f ns credit plus slots not yet taken fell %0d slots short ", c,
                             lane.pending_time[0], lane.pending_amount[0]),
                   $sformatf("of the region less the reserve less the rows taken in the last %0d port cycles, ",
                             READ_CREDIT_CYCLES),
                   $sformatf("with %0d pad slots of rows then in the queue", lane.pending_explained[0])});
          lane.restart();
          lane.armed = 1;
        end
      end
    endfunction

    // pad slots of a row about to be taken, and the time its last real slot was sent
    function int row_pad(logic [255:0] row, int channel, output realtime sent_time);
      lrx_channel_record record;
      lrx_packet packet;
      logic [31:0] slot;
      int remaining;
      int ended;
      record = model.channels[channel];
      sent_time = 0;
      remaining = 0;
      if (record.open && record.packets.size() > 0) begin
        packet = record.packets[0];
        remaining = packet.total - record.offset;
      end
      ended = 0;
      for (int i = 0; i < SLOTS; i++) begin
        slot = row[SLOT_BITS*i +: SLOT_BITS];
        if (remaining == 0) begin
          if (slot_type(slot) == 4'd0)
            return SLOTS - i;
          remaining = packet_slots_of(slot);
        end
        remaining--;
        if (remaining == 0) begin
          if (ended < record.packets.size()) begin
            packet = record.packets[ended];
            sent_time = packet.end_time;
          end
          ended++;
        end
      end
      return 0;
    endfunction

    // outputs of the last edge in, next word out
    function void port_cycle(input bit reset_n, input logic restart_pin, input logic [2:0][5:0] credit_pin,
                             input logic [1:0] match_valid_pin, input logic [1:0][7:0] match_tag_pin,
                             input realtime now, output logic word_valid_pin, output logic word_restart_pin,
                             output logic [255:0] word_pin, output logic tag_valid_pin, output logic [7:0] tag_pin);
      logic restart_out;
      logic [2:0][5:0] credit_out;
      logic [1:0] match_valid;
      logic [1:0][7:0] match_tag;
      logic word_valid;
      logic word_restart;
      logic [255:0] word;
      logic tag_valid;
      logic [7:0] tag;
      logic [1:0] response_valid;
      logic [1:0][7:0] response_tag;
      logic [1:0] response_valid_pin;
      logic [1:0][7:0] response_tag_pin;
      sender_cycle(reset_n, restart_pin, credit_pin, now);
      link_restart.push_back(restart_pin);
      link_credit.push_back(credit_pin);
      link_match_valid.push_back(match_valid_pin);
      link_match_tag.push_back(match_tag_pin);
      restart_out = link_restart.pop_front();
      credit_out = link_credit.pop_front();
      match_valid = link_match_valid.pop_front();
      match_tag = link_match_tag.pop_front();
      model.word_responses.delete();
      neighbor_cycle(reset_n, restart_out, credit_out, match_valid, match_tag, now, word_valid, word_restart, word,
                     tag_valid, tag);
      response_valid = '0;
      response_tag = '0;
      foreach (model.word_responses[i])
        if (i < 2) begin
          response_valid[i] = 1'b1;
          response_tag[i] = model.word_responses[i];
        end
      link_word_valid.push_back(word_valid);
      link_word_restart.push_back(word_restart);
      link_word.push_back(word);
      link_tag_valid.push_back(tag_valid);
      link_tag.push_back(tag);
      link_response_valid.push_back(response_valid);
      link_response_tag.push_back(response_tag);
      word_valid_pin = link_word_valid.pop_front();
      word_restart_pin = link_word_restart.pop_front();
      word_pin = link_word.pop_front();
      tag_valid_pin = link_tag_valid.pop_front();
      tag_pin = link_tag.pop_front();
      response_valid_pin = link_response_valid.pop_front();
      response_tag_pin = link_response_tag.pop_front();

      // The port takes the tag and word of this cycle at the next rising
      // edge, and drops both while the restart flag it drives now is high.
      if (tag_valid_pin === 1'b1) begin
        if (reset_n && restart_pin === 1'b0) begin
          model.matcher.enter(tag_pin);
        end else begin
          dropped_tags++;
          if (reset_n)
            stale_tags++;
          if (trace)
            $display("%0.3f ns %s tag %02h dropped at the pins, rst_port_n %b nbr_credit_restart %b", now, name(),
                     tag_pin, reset_n, restart_pin);
        end
      end
      if (word_valid_pin === 1'b1 && word_restart_pin !== 1'b1 && reset_n && restart_pin === 1'b0)
        model.compare_responses(response_valid_pin, response_tag_pin);
      pin_restart_words[1] = pin_restart_words[0];
      pin_restart_words[0] = word_valid_pin && word_restart_pin;
    endfunction

    // checks at the pins, ahead of the link
    function void sender_cycle(bit reset_n, logic restart_pin, logic [2:0][5:0] credit_pin, realtime now);
      reset_low_cycles = reset_n ? 0 : reset_low_cycles + 1;
      if (reset_n && !judging) begin
        judging = 1;
        if (restart_pin !== 1'b1)
          error("nbr_credit_restart is not high when rst_port_n is released");
      end
      if (judging) begin
        if ($isunknown(restart_pin) || $isunknown(credit_pin))
          error($sformatf("unknown value on nbr_credit_restart %b or nbr_credit_slots %h", restart_pin, credit_pin));
        if (!reset_n && reset_low_cycles >= RESTART_RISE_CYCLES && restart_pin !== 1'b1)
          error($sformatf("nbr_credit_restart still low %0d cycles after rst_port_n fell", reset_low_cycles));
        if (restart_pin === 1'b1 && credit_pin !== '0)
          error($sformatf("credit %h returned while nbr_credit_restart is high", credit_pin));
        if (reset_n && pin_restart_last === 1'b1 && restart_pin === 1'b0 && !pin_restart_words[0] &&
            !pin_restart_words[1])
          error("nbr_credit_restart fell without a restart word at the pins in the two cycles before");
      end
      pin_restart_last = restart_pin;
    endfunction

    // the neighbor, behind the link
    function void neighbor_cycle(input bit reset_n, input logic restart_out, input logic [2:0][5:0] credit_out,
                                 input logic [1:0] match_valid, input logic [1:0][7:0] match_tag, input realtime now,
                                 output logic word_valid, output logic word_restart, output logic [255:0] word,
                                 output logic tag_valid, output logic [7:0] tag);
      lrx_channel_record record;
      logic [31:0] slot;
      logic [31:0] header;
      bit any_credit;
      int excess;
      cycle++;
      word_valid = 0;
      word_restart = 0;
      word = {8{random.next()}};
      tag_valid = 0;
      tag = 8'(random.next());
      tag_claimed = 0;
      word_slots = 0;
      word_payload = 0;

      // reset and restart, as the neighbor sees them
      if (!reset_n)
        reset_since_exit = 1;
      if (judging) begin
        if ($isunknown(match_valid))
          error($sformatf("unknown value on nbr_match_valid %b", match_valid));
        // A reset may be asserted within a link delay after a fall. The
        // neighbor still ends its restart when it sees that fall, because it
        // must not send restart words while it sees the flag low.
        if (restart_out === 1'b1 && !restarting)
          enter_restart(now);
        else if (restarting && restart_out === 1'b0)
          exit_restart(now);
        if (restarting && reset_n && restart_words > RESTART_WORDS_TO_END + round_trip_cycles())
          error($sformatf("nbr_credit_restart still high after %0d restart words", restart_words));
      end

      // credit
      if (judging && !restarting) begin
        any_credit = 0;
        for (int c = 0; c < 3; c++) begin
          credit[c] += int'(credit_out[c]);
          if (credit_out[c] != 0)
            any_credit = 1;
        end
        if (any_credit && awaiting_first_credit) begin
          awaiting_first_credit = 0;
          model.restart_done(now);
        end
        // A port in reset drops the credit of rows read after it, and the
        // neighbor sees nbr_credit_restart rise a link delay later. The bounds
        // hold again once the restart has ended and the initial credit is back.
        if (egress_credit && !reset_since_exit)
          check_egress_credit(now);
        // Credit held plus slots not yet taken from the egress may pass the
        // region less its reserve only by the rows that the fabric has read.
        for (int c = 0; c < 3 && !egress_credit; c++) begin
          record = model.channels[c];
          if (record.bound_suspended)
            continue;
          excess = credit[c] + record.outstanding + ((active && channel_now == c) ? total - index : 0)
                   - (model.region_slots(c) - RESERVE_SLOTS) - ((presented_channel == c) ? SLOTS : 0);
          if (excess > max_excess)
            max_excess = excess;
          if (excess > SLOTS * HIDDEN_ROWS)
            error($sformatf({"channel %0d: credit %0d plus %0d slots not yet on the egress exceed ",
                             "the region's %0d slots less the reserve by %0d"},
                            c, credit[c], record.outstanding, model.region_slots(c), excess));
        end
      end

      // retired tags
      if (judging && match_checking) begin
        for (int e = 0; e < 2; e++) begin
          if (match_valid[e] !== 1'b1)
            continue;
          if (model.matcher.retired.size() == 0) begin
            error($sformatf("nbr_match_valid[%0d] with tag %02h, but no tag is due", e, match_tag[e]));
          end else begin
            if (match_tag[e] !== model.matcher.retired[0])
              error($sformatf("nbr_match_tag[%0d] is %02h, expected %02h", e, match_tag[e], model.matcher.retired[0]));
            if (model.matcher.retired_beside[0] && e == 0)
              error($sformatf("tag %02h of the second response in a word is not on nbr_match_tag[1] beside the first",
                              model.matcher.retired[0]));
            else if (!model.matcher.retired_beside[0] && e == 1)
              error($sformatf("nbr_match_tag[1] holds %02h, but no other response of its word retired a tag",
                              model.matcher.retired[0]));
            void'(model.matcher.retired.pop_front());
            void'(model.matcher.retired_beside.pop_front());
          end
        end
      end

      // restart words
      if (restarting) begin
        word_valid = !random.chance(restart_invalid_percent);
        word_restart = 1;
        word = '0;
        if (reset_n && word_valid)
          restart_words++;
        quiet_cycles++;
        return;
      end

      // next word
      // A restart word sent before the neighbor sees a rise would end that
      // restart early on a delayed link, so idle restart words are sent only
      // on an undelayed one.
      if (random.chance(invalid_percent)) begin
        word_valid = 0;
      end else if (!active && gap_remaining == 0 && script.size() == 0 && !link_delayed() &&
                   random.chance(restart_word_percent)) begin
        word_valid = 1;
        word_restart = 1;
        word = '0;
      end else begin
        word_valid = 1;
        for (int i = 0; i < SLOTS; i++) begin
          if (active)
            slot = next_slot();
          else if (gap_remaining > 0) begin
            gap_remaining--;
            slot = idle_slot();
          end else if (start_packet(i, header))
            slot = header;
          else
            slot = idle_slot();
          word[SLOT_BITS*i +: SLOT_BITS] = slot;
        end
      end

      // neighbor tags
      // With tags_to_restart the neighbor enters a tag in every cycle from a
      // port reset until it sees the rise, so that tags are still in flight
      // when a short reset ends.
      if (tag_claimed) begin
        tag_valid = 1;
        tag = claimed_tag;
      end else if (tag_script.size() > 0) begin
        tag_valid = 1;
        tag = tag_script.pop_front();
      end else if ((tag_due || (sending && random.chance(tag_percent))) &&
                   model.matcher.entries.size() + tags_on_link() < tag_limit) begin
        tag_valid = 1;
        tags_waiting.push_back(tag);
      end else if (tags_to_restart && reset_since_exit &&
                   model.matcher.entries.size() + tags_on_link() < MATCH_ENTRIES) begin
        tag_valid = 1;
        tags_waiting.push_back(tag);
      end
      tag_due = 0;
      if (trace)
        $display("%0.3f ns %s word: valid %b restart %b tag %b %h credit %0d %0d %0d data %h", now, name(), word_valid,
                 word_restart, tag_valid, tag, credit[0], credit[1], credit[2], word);
      if (word_valid && !word_restart)
        model.take_word(word, now);

      quiet_cycles = (word_slots == 0) ? quiet_cycles + 1 : 0;
      if (window_open) begin
        window_cycles++;
        window_slots += word_slots;
        window_payload += word_payload;
      end
    endfunction

    // The first row of each channel that carries eg_restart after the marked
    // reset must begin with a packet sent after the neighbor saw that reset's
    // restart, since the queue was cleared in between. The send time is
    // compared because the model's old flag follows the latest reset, which
    // may come before that row is taken.
    function void check_fresh_row(logic [255:0] row, int channel);
      lrx_channel_record record;
      realtime since;
      record = model.channels[channel];
      since = (fresh_restart_time > fresh_rows_after) ? fresh_restart_time : fresh_rows_after;
      fresh_row_seen[channel] = 1;
      foreach (record.packets[i])
        if (record.packets[i].slots[0] === row[31:0]) begin
          if (record.packets[i].start_time < since)
            error($sformatf("channel %0d: first eg_restart row after the %0.3f ns reset holds %s, sent before its restart",
                            channel, fresh_rows_after, model.packet_name(record.packets[i])));
          return;
        end
    endfunction

    function void row_taken(logic [255:0] row, int channel, logic restart, realtime now);
      lrx_credit_ledger lane;
      realtime sent_time;
      int pad;
      lane = ledger[channel];
      lane.taken_time.push_back(now);
      lane.taken_edges.push_back(0);
      pad = (restart === 1'b1) ? 0 : row_pad(row, channel, sent_time);
      lane.explain(pad, sent_time);
    endfunction

    // egress row check and eg_ready
    function void fabric_cycle(input bit fabric_reset_n, input logic valid, input logic [255:0] data,
                               input logic [1:0] channel, input logic restart, input realtime now,
                               output logic ready);
      lrx_channel_record record;
      string message;
      lrx_packet packet;
      int pending;
      ready = 0;
      if (!fabric_reset_n) begin
        fabric_in_reset = 1;
        hold_pending = 0;
        presented_channel = -1;
        stall_cycles = 0;
        return;
      end
      if (fabric_in_reset) begin
        fabric_in_reset = 0;
        fabric_judging = 1;
        first_fabric_cycle = 1;
      end

      if ($isunknown(valid))
        error("eg_valid is unknown");
      if (hold_pending) begin
        if (valid !== 1'b1)
          error($sformatf("eg_valid fell before the row was taken (channel %0d)", held_channel));
        else if (data !== held_data || channel !== held_channel || restart !== held_restart)
          error($sformatf({"row changed before it was taken: channel %0d restart %b data %h ",
                           "became channel %0d restart %b data %h"},
                          held_channel, held_restart, held_data, channel, restart, data));
      end
      if (valid === 1'b1) begin
        if (!hold_pending)
          presented_time = now;
        if (channel > 2 || $isunknown(channel) || $isunknown(restart))
          error($sformatf("eg_channel %b, eg_restart %b", channel, restart));
        presented_channel = int'(channel);
      end else begin
        presented_channel = -1;
      end

      ready = random.chance(ready_percent);
      if (first_fabric_cycle)
        ready = 1;
      first_fabric_cycle = 0;

      if (trace && valid === 1'b1)
        $display("%0.3f ns %s egress: channel %0d restart %b ready %b data %h", now, name(), channel, restart, ready, data);
      if (valid === 1'b1 && ready) begin
        if (egress_credit && channel <= 2 && !$isunknown(channel))
          row_taken(data, int'(channel), restart, now);
        if (fresh_rows_after > 0 && presented_time > fresh_rows_after && restart === 1'b1 &&
            !fresh_row_seen[channel])
          check_fresh_row(data, int'(channel));
        message = model.take_row(data, int'(channel), restart, presented_time > model.reset_time, now);
        if (message != "")
          error(message);
        rows_taken++;
        if (logging_rows) begin
          logged_rows.push_back(data);
          logged_channels.push_back(int'(channel));
        end
        hold_pending = 0;
        presented_channel = -1;
      end else if (valid === 1'b1) begin
        hold_pending = 1;
        held_data = data;
        held_channel = channel;
        held_restart = restart;
      end else begin
        hold_pending = 0;
      end

      // flush and stall checks
      if (flush_deadline > 0 && ready_percent >= 100)
        for (int c = 0; c < 3; c++) begin
          record = model.channels[c];
          if (record.packets.size() > 0) begin
            packet = record.packets[0];
            if (packet.complete() && now - packet.end_time > flush_deadline)
              error($sformatf("channel %0d: %s not on the egress %0.1f ns after its last slot",
                              c, model.packet_name(packet), now - packet.end_time));
          end
        end
      pending = 0;
      for (int c = 0; c < 3; c++) begin
        record = model.channels[c];
        if (!record.restart_pending)
          pending += record.packets.size();
      end
      if (pending > 0 && valid !== 1'b1 && ready && quiet_cycles > 100 && !restarting)
        stall_cycles++;
      else
        stall_cycles = 0;
      if (stall_cycles == STALL_LIMIT)
        error($sformatf("egress idle for %0d cycles with %0d packets pending on a quiet port", STALL_LIMIT, pending));
    endfunction

    function void final_check();
      lrx_channel_record record;
      lrx_credit_ledger lane;
      string message;
      for (int c = 0; c < 3; c++) begin
        record = model.channels[c];
        lane = ledger[c];
        if (lane.pending_time.size() > 0)
          error($sformatf("channel %0d: credit balance at %0.3f ns off by %0d slots, not explained by pad slots",
                          c, lane.pending_time[0], lane.pending_amount[0] - lane.pending_explained[0]));
        if (credit[c] != model.initial_credit(c))
          error($sformatf("channel %0d: sender holds %0d slots of credit after the queue drained, expected %0d",
                          c, credit[c], model.initial_credit(c)));
        if (record.outstanding != 0)
          error($sformatf("channel %0d: %0d slots were sent and not delivered", c, record.outstanding));
      end
      for (int c = 0; c < 3; c++)
        if (fresh_rows_after > 0 && !fresh_row_seen[c])
          error($sformatf("channel %0d: no row with eg_restart after the port reset at %0.3f ns", c, fresh_rows_after));
      if (model.matcher.retired.size() != 0)
        error($sformatf("%0d retired tags never appeared on nbr_match, first %02h",
                        model.matcher.retired.size(), model.matcher.retired[0]));
      message = model.leftover();
      if (message != "")
        error(message);
    endfunction
  endclass

  class lrx_ring_request;
    bit write;
    bit done;
    int node;
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] expect_first;
    logic [7:0] expect_data;
    logic [7:0] expect_mask;
    bit may_drop;
    bit finished;
    bit dropped;
    logic [7:0] result;
    longint sent_cycle;

    function new();
      write = 0;
      done = 0;
      node = 0;
      address = '0;
      data = '0;
      expect_first = '0;
      expect_data = '0;
      expect_mask = '0;
      may_drop = 0;
      finished = 0;
      dropped = 0;
      result = '0;
      sent_cycle = 0;
    endfunction

    function string describe();
      return $sformatf("%s node %0d address %02h data %02h%s", write ? "write" : "read", node, address, data,
                       done ? " (done set)" : "");
    endfunction
  endclass

  localparam int RING_LATENCY = 9;

  class lrx_ring_agent;
    lrx_ring_model model;
    lrx_random random;
    lrx_ring_request waiting[$];
    lrx_ring_request flight[$];
    lrx_ring_request current;
    int byte_index;
    int gap_percent;
    bit judging;
    longint cycle;
    longint tolerant_until;
    logic [7:0] frame[3];
    int frame_index;
    longint frame_cycle;
    longint frames_checked;

    function new(int seed);
      model = new();
      random = new(seed * 31 + 5);
      current = null;
      byte_index = 0;
      gap_percent = 0;
      judging = 0;
      cycle = 0;
      tolerant_until = 0;
      frame_index = 0;
      frame_cycle = 0;
      frames_checked = 0;
      for (int i = 0; i < 3; i++)
        frame[i] = '0;
    endfunction

    function lrx_ring_request post(bit write, int node, logic [7:0] address, logic [7:0] data, bit done = 0,
                                   bit may_drop = 0);
      lrx_ring_request request;
      logic [7:0] result;
      logic [7:0] known;
      request = new();
      request.write = write;
      request.done = done;
      request.node = node;
      request.address = address;
      request.data = data;
      request.may_drop = may_drop;
      if (!done && node <= int'(TOP_NODE)) begin
        model.serve(write, node, address, data, result, known);
        request.expect_first = {write, 1'b1, 2'b00, 4'(node)};
        request.expect_data = result;
        request.expect_mask = known;
      end else begin
        request.expect_first = {write, done, 2'b00, 4'(node)};
        request.expect_data = data;
        request.expect_mask = 8'hff;
      end
      waiting.push_back(request);
      return request;
    endfunction

    function bit busy();
      return waiting.size() > 0 || flight.size() > 0 || current != null;
    endfunction

    // frames in the ring may be cleared or cut
    function void disturb();
      foreach (flight[i])
        flight[i].may_drop = 1;
      if (current != null) begin
        current.dropped = 1;
        current.finished = 1;
        current = null;
      end
      tolerant_until = cycle + 2 * RING_LATENCY + 8;
    endfunction

    function void complaint(string message);
      if (cycle > tolerant_until)
        fail({"ring: ", message});
    endfunction

    function void check_frame();
      lrx_ring_request request;
      bit match;
      match = 0;
      // a frame that may be lost is known by its first two bytes alone
      while (flight.size() > 0) begin
        request = flight[0];
        match = frame[0] === request.expect_first && frame[1] === request.address &&
                (request.may_drop || ((frame[2] ^ request.expect_data) & request.expect_mask) == 8'h00);
        if (match || !request.may_drop)
          break;
        request.dropped = 1;
        request.finished = 1;
        void'(flight.pop_front());
      end
      if (flight.size() == 0) begin
        complaint($sformatf("frame %02h %02h %02h left the ring, but none is due", frame[0], frame[1], frame[2]));
        return;
      end
      request = flight.pop_front();
      request.result = frame[2];
      request.finished = 1;
      frames_checked++;
      if (!match)
        fail($sformatf("ring: %s returned %02h %02h %02h, expected %02h %02h %02h (mask %02h)", request.describe(),
                       frame[0], frame[1], frame[2], request.expect_first, request.address,
                       request.expect_data, request.expect_mask));
      else if (frame_cycle - request.sent_cycle != RING_LATENCY)
        fail($sformatf("ring: %s took %0d rclk cycles through the ring, expected %0d", request.describe(),
                       frame_cycle - request.sent_cycle, RING_LATENCY));
    endfunction

    function void ring_cycle(input bit reset_n, input logic out_valid, input logic out_first,
                             input logic [7:0] out_data, output logic in_valid, output logic in_first,
                             output logic [7:0] in_data);
      cycle++;
      in_valid = 0;
      in_first = 0;
      in_data = 8'(random.next());
      if (!reset_n) begin
        if (judging)
          disturb();
        frame_index = 0;
        return;
      end
      judging = 1;

      // monitor
      if ($isunknown(out_valid))
        complaint("ring_out_valid is unknown");
      if (out_valid === 1'b1) begin
        if (out_first === 1'b1) begin
          if (frame_index != 0)
            complaint("frame cut short by a new first byte");
          frame[0] = out_data;
          frame_index = 1;
          frame_cycle = cycle;
        end else if (frame_index == 0) begin
          complaint($sformatf("ring byte %02h outside a frame", out_data));
        end else begin
          frame[frame_index] = out_data;
          frame_index++;
          if (frame_index == 3) begin
            check_frame();
            frame_index = 0;
          end
        end
      end else if (frame_index != 0) begin
        complaint("gap inside a frame");
        frame_index = 0;
      end

      // overdue frames that may be lost
      while (flight.size() > 0 && flight[0].may_drop && cycle - flight[0].sent_cycle > RING_LATENCY + 3) begin
        flight[0].dropped = 1;
        flight[0].finished = 1;
        void'(flight.pop_front());
      end

      // driver
      if (current == null && waiting.size() > 0 && !random.chance(gap_percent)) begin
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
