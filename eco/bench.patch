--- a/model/lrx_model_pkg.sv
+++ b/model/lrx_model_pkg.sv
@@ -229,6 +229,11 @@
     realtime restart_done_time;
     bit restart_done_known;
 
+    // A link delays the words, so their response tags are kept and compared
+    // when the word reaches the pins.
+    bit compare_at_pins;
+    logic [7:0] word_responses[$];
+
     int type_count[16];
     int header_position_count[8];
     int reserved_position_count[8];
@@ -259,6 +264,7 @@
       reset_time = 0;
       restart_done_time = 0;
       restart_done_known = 0;
+      compare_at_pins = 0;
       for (int i = 0; i < 16; i++)
         type_count[i] = 0;
       for (int i = 0; i < 8; i++) begin
@@ -335,7 +341,9 @@
           end
           if (length_field(slot) > MAX_DATA_SLOTS)
             bad_length_seen = 1;
-          if (is_response(packet_type) && matcher.compare(slot[TAG_MSB:TAG_LSB], hits > 0)) begin
+          if (is_response(packet_type) && compare_at_pins)
+            word_responses.push_back(slot[TAG_MSB:TAG_LSB]);
+          else if (is_response(packet_type) && matcher.compare(slot[TAG_MSB:TAG_LSB], hits > 0)) begin
             hits++;
             if (hits == 2)
               pair_count++;
@@ -370,6 +378,18 @@
         two_header_words++;
     endfunction
 
+    // response headers of one word at the pins, in slot order
+    function void compare_responses(logic [1:0] valid, logic [1:0][7:0] tags);
+      int hits;
+      hits = 0;
+      for (int i = 0; i < 2; i++)
+        if (valid[i] && matcher.compare(tags[i], hits > 0)) begin
+          hits++;
+          if (hits == 2)
+            pair_count++;
+        end
+    endfunction
+
     // port reset seen by the neighbor
     function void port_restart(realtime now);
       lrx_channel_record record;
--- a/tb/alewife_lrx_tb.sv
+++ b/tb/alewife_lrx_tb.sv
@@ -15,11 +15,11 @@
   localparam real MIN_RESET = 16.0;
   localparam real WATCHDOG = 20000.0;
 
-  // the longest link round trip, 16 ns, in port cycles out and back
-  localparam int LINK_OUT_A = 8;
-  localparam int LINK_IN_A = 7;
-  localparam int LINK_OUT_B = 4;
-  localparam int LINK_IN_B = 3;
+  // the longest link round trip, 64 ns, in port cycles out and back
+  localparam int LINK_OUT_A = 32;
+  localparam int LINK_IN_A = 31;
+  localparam int LINK_OUT_B = 16;
+  localparam int LINK_IN_B = 15;
 
   localparam logic [7:0] SPLIT_EVEN [3] = '{8'h00, 8'h04, 8'h08};
   localparam logic [7:0] SPLIT_A [3] = '{8'h02, 8'h11, 8'h19};
@@ -88,6 +88,8 @@
   logic [7:0] tag_value [PORTS] = '{default: '0};
 
   realtime restart_fall [PORTS] = '{default: 0.0};
+  realtime reset_start [PORTS] = '{default: 0.0};
+  realtime reset_length [PORTS] = '{default: 0.0};
 
   // egress in test mode
   bit test_egress = 0;
@@ -390,28 +392,46 @@
     return real'(agent[port].round_trip_cycles()) * (phy_rate_b[port] ? PCLK_B_PERIOD : PCLK_A_PERIOD);
   endfunction
 
+  // A reset shorter than the link round trip ends while tags entered before
+  // the neighbor saw the rise are still on the link, and the port must drop
+  // them. Four port cycles cover the rise of nbr_credit_restart.
+  function automatic void expect_stale_tags(int port);
+    real cycle_ns;
+    cycle_ns = phy_rate_b[port] ? PCLK_B_PERIOD : PCLK_A_PERIOD;
+    if (agent[port].stale_tags == 0 && round_trip_ns(port) > reset_length[port] + 4.0 * cycle_ns)
+      agent[port].error($sformatf({"no tag reached nbr_tag between the end of its %0.1f ns reset ",
+                                   "and the fall of nbr_credit_restart"}, reset_length[port]));
+    $display("port %0d: %0d tags dropped at the pins after its %0.1f ns reset ended", port, agent[port].stale_tags,
+             reset_length[port]);
+    agent[port].stale_tags = 0;
+  endfunction
+
   // reset pins move between clock edges
   task automatic assert_port_reset(int port);
     #0.013;
-    // Restart words stay on the link until the neighbor has seen the fall of
-    // nbr_credit_restart, and one of them would end the new restart.
-    if (rst_port_n[port] && nbr_credit_restart[port] === 1'b0 &&
-        (agent[port].restarting || $realtime - restart_fall[port] < round_trip_ns(port)))
-      fail($sformatf("rst_port_n[%0d] asserted %0.3f ns after nbr_credit_restart[%0d] fell, within one link round trip",
-                     port, $realtime - restart_fall[port], port));
     rst_port_n[port] = 1'b0;
+    reset_start[port] = $realtime;
     agent[port].port_reset_asserted($realtime);
   endtask
 
+  // Restart words sent before the neighbor saw the last fall of
+  // nbr_credit_restart must reach the port while it is in reset, so the
+  // release waits one link round trip after that fall. A fall in the first
+  // cycles of the reset, before it reaches the port, counts too.
   task automatic release_port_reset(int port);
     #0.013;
+    if ($realtime - restart_fall[port] < round_trip_ns(port))
+      fail({$sformatf("rst_port_n[%0d] released %0.3f ns after nbr_credit_restart[%0d] fell, ", port,
+                      $realtime - restart_fall[port], port),
+            $sformatf("within one link round trip of %0.3f ns", round_trip_ns(port))});
     rst_port_n[port] = 1'b1;
+    reset_length[port] = $realtime - reset_start[port];
   endtask
 
   // Assert the reset again for exactly the minimum time as soon as the first
   // credit after a restart shows on the pins, the earliest sign there that
-  // port_halt has fallen, and no earlier than one link round trip after
-  // nbr_credit_restart fell. The pins are polled every 10 ps.
+  // port_halt has fallen, but late enough that its release comes one link
+  // round trip after nbr_credit_restart fell. The pins are polled every 10 ps.
   task automatic reset_after_restart(int port);
     realtime limit;
     realtime asserted;
@@ -423,7 +443,7 @@
       agent[port].error("no credit 1000 ns after the reset was released");
       return;
     end
-    while ($realtime - restart_fall[port] < round_trip_ns(port))
+    while ($realtime - restart_fall[port] < round_trip_ns(port) - MIN_RESET)
       #0.01;
     $display("port %0d reset again %0.3f ns after nbr_credit_restart fell, link round trip %0.3f ns", port,
              $realtime - restart_fall[port], round_trip_ns(port));
@@ -799,13 +819,16 @@
     for (int k = 0; k < PORTS; k++) begin
       traffic(k, 100, 0, 0, 100);
       agent[k].tag_percent = 60;
+      agent[k].tags_to_restart = 1;
     end
     // shortest port reset after a restart, under load
     if (rate_b) begin
       wait_ns(50.0);
       reset_ports(8'h01, MIN_RESET);
+      agent[0].stale_tags = 0;
       reset_after_restart(0);
       wait_ports_ready(8'h01, 0, 1000.0);
+      expect_stale_tags(0);
     end
     wait_ns(rate_b ? 400.0 : 300.0);
     if (rate_b)
@@ -820,6 +843,12 @@
     for (int k = 0; k < PORTS; k++)
       agent[k].window_open = 0;
     drain_and_check();
+    for (int k = 0; k < PORTS; k++) begin
+      ring_read(k, ADDR_STATUS);
+      ring_read(k, ADDR_MISMATCH_COUNT);
+      ring_read(k, ADDR_ORPHAN_COUNT);
+    end
+    ring_wait();
     lowest = 1.0e9;
     lowest_payload = 1.0e9;
     for (int k = 0; k < PORTS; k++) begin
@@ -886,7 +915,8 @@
 
   // Tags entered in the last cycle before a port reset and in its first cycle
   // are dropped with it, so a response to a tag entered after the restart
-  // retires that tag.
+  // retires that tag. On a long link both reach the pins after the reset has
+  // ended, and neither may count as an overflow.
   task automatic tags_around_reset(int port);
     lrx_ring_request request;
     realtime limit;
@@ -899,11 +929,13 @@
     @(posedge port_clock[port]);
     agent[port].enter_tag(8'h11);
     @(posedge port_clock[port]);
+    agent[port].stale_tags = 0;
     assert_port_reset(port);
     agent[port].enter_tag(8'h22);
     wait_ns(MIN_RESET);
     release_port_reset(port);
     wait_ports_ready(8'(1 << port), 0, 1000.0);
+    expect_stale_tags(port);
 
     agent[port].enter_tag(8'h33);
     agent[port].send(4, 0, 8'h33);
@@ -913,8 +945,8 @@
     if (agent[port].script.size() > 0 || agent[port].model.matcher.retired.size() > 0)
       agent[port].error("tag 33 entered after the restart was not returned on nbr_match_tag within 200 ns");
     request = ring.post(0, port, ADDR_STATUS, 8'h00);
-    request.expect_data[1:0] = 2'b00;
-    request.expect_mask[1:0] = 2'b11;
+    request.expect_data[2:0] = 3'b000;
+    request.expect_mask[2:0] = 3'b111;
     for (int a = ADDR_MISMATCH_COUNT; a <= ADDR_ORPHAN_COUNT; a++) begin
       request = ring.post(0, port, 8'(a), 8'h00);
       request.expect_data = 8'h00;
@@ -934,6 +966,7 @@
       agent[k].zero_percent = 5;
       agent[k].full_percent = 30;
       agent[k].tag_on_restart_exit = 1;
+      agent[k].tags_to_restart = 1;
     end
     wait_ns(200.0);
     for (int k = 0; k < PORTS; k++) begin
@@ -946,6 +979,7 @@
       $display("port %0d reset with %0d slots of a packet to send and %s", k,
                agent[k].active ? agent[k].total - agent[k].index : 0,
                (eg_valid[k] === 1'b1) ? "a row held on the egress" : "no row on the egress");
+      agent[k].stale_tags = 0;
       assert_port_reset(k);
       asserted = $realtime;
       if (k == 0) begin
@@ -964,6 +998,8 @@
       wait_ns(20.0);
       agent[k].ready_percent = 70;
       wait_ports_ready(8'(1 << k), 0, 1000.0);
+      if (k > 0)
+        expect_stale_tags(k);
       wait_ns(120.0);
     end
     ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
@@ -994,8 +1030,10 @@
     // The first row of each channel after the restart is taken before the
     // next reset, so that the bench can tell the restarts apart.
     reset_ports(8'h01, MIN_RESET);
+    agent[0].stale_tags = 0;
     reset_after_restart(0);
     wait_ports_ready(8'h01, 0, 1000.0);
+    expect_stale_tags(0);
     limit = $realtime + 300.0;
     while (!(agent[0].fresh_row_seen[0] && agent[0].fresh_row_seen[1] && agent[0].fresh_row_seen[2]) &&
            $realtime < limit)
@@ -1637,7 +1675,7 @@
     for (int k = 0; k < PORTS; k++) begin
       agent[k] = new(k, seed);
       agent[k].egress_credit = 1;
-      if (test == "port_reset")
+      if (test == "port_reset" || test == "workload")
         agent[k].set_link(LINK_OUT_A, LINK_IN_A);
       if (test == "rate_b")
         agent[k].set_link(LINK_OUT_B, LINK_IN_B);
--- a/tb/lrx_tb_pkg.sv
+++ b/tb/lrx_tb_pkg.sv
@@ -166,6 +166,7 @@
     int tag_limit;
     int idle_data_percent;
     bit tag_on_restart_exit;
+    bit tags_to_restart;
     lrx_packet_spec script[$];
     logic [7:0] tag_script[$];
 
@@ -202,6 +203,10 @@
     int max_excess;
     longint cycle;
 
+    // tags at the pins while nbr_credit_restart is high
+    int dropped_tags;
+    int stale_tags;
+
     // neighbor link, port cycles each way
     int link_out;
     int link_in;
@@ -214,6 +219,8 @@
     logic [255:0] link_word[$];
     logic link_tag_valid[$];
     logic [7:0] link_tag[$];
+    logic [1:0] link_response_valid[$];
+    logic [1:0][7:0] link_response_tag[$];
     logic pin_restart_last;
     bit pin_restart_words[2];
 
@@ -253,6 +260,7 @@
     function new(int port_index, int seed);
       port = port_index;
       model = new(port_index);
+      model.compare_at_pins = 1;
       random = new(seed * 7919 + port_index * 104729 + 17);
       sending = 0;
       load_percent = 100;
@@ -271,6 +279,7 @@
       tag_limit = 24;
       idle_data_percent = 12;
       tag_on_restart_exit = 0;
+      tags_to_restart = 0;
       trace = 0;
       ready_percent = 100;
       flush_deadline = 0;
@@ -300,6 +309,8 @@
       word_payload = 0;
       max_excess = -1000;
       cycle = 0;
+      dropped_tags = 0;
+      stale_tags = 0;
       link_out = 0;
       link_in = 0;
       pin_restart_last = 1;
@@ -348,9 +359,23 @@
         link_word.push_back('0);
         link_tag_valid.push_back(1'b0);
         link_tag.push_back('0);
+        link_response_valid.push_back('0);
+        link_response_tag.push_back('0);
       end
     endfunction
 
+    function bit link_delayed();
+      return link_out > 0 || link_in > 0;
+    endfunction
+
+    function int tags_on_link();
+      int count;
+      count = 0;
+      foreach (link_tag_valid[i])
+        count += int'(link_tag_valid[i] === 1'b1);
+      return count;
+    endfunction
+
     // port cycles from an output at the pins to the neighbor's answer at the pins
     function int round_trip_cycles();
       return link_out + link_in + 1;
@@ -445,8 +470,10 @@
       return !active && script.size() == 0 && gap_remaining == 0 && tag_script.size() == 0;
     endfunction
 
+    // On a long link the neighbor sees a short reset's restart only after the
+    // reset has ended, so a port reset counts until it sees that restart end.
     function bit ready_to_send();
-      return !restarting && !awaiting_first_credit;
+      return !restarting && !reset_since_exit && !awaiting_first_credit;
     endfunction
 
     function bit credit_full();
@@ -740,6 +767,10 @@
       logic [255:0] word;
       logic tag_valid;
       logic [7:0] tag;
+      logic [1:0] response_valid;
+      logic [1:0][7:0] response_tag;
+      logic [1:0] response_valid_pin;
+      logic [1:0][7:0] response_tag_pin;
       sender_cycle(reset_n, restart_pin, credit_pin, now);
       link_restart.push_back(restart_pin);
       link_credit.push_back(credit_pin);
@@ -749,18 +780,47 @@
       credit_out = link_credit.pop_front();
       match_valid = link_match_valid.pop_front();
       match_tag = link_match_tag.pop_front();
+      model.word_responses.delete();
       neighbor_cycle(reset_n, restart_out, credit_out, match_valid, match_tag, now, word_valid, word_restart, word,
                      tag_valid, tag);
+      response_valid = '0;
+      response_tag = '0;
+      foreach (model.word_responses[i])
+        if (i < 2) begin
+          response_valid[i] = 1'b1;
+          response_tag[i] = model.word_responses[i];
+        end
       link_word_valid.push_back(word_valid);
       link_word_restart.push_back(word_restart);
       link_word.push_back(word);
       link_tag_valid.push_back(tag_valid);
       link_tag.push_back(tag);
+      link_response_valid.push_back(response_valid);
+      link_response_tag.push_back(response_tag);
       word_valid_pin = link_word_valid.pop_front();
       word_restart_pin = link_word_restart.pop_front();
       word_pin = link_word.pop_front();
       tag_valid_pin = link_tag_valid.pop_front();
       tag_pin = link_tag.pop_front();
+      response_valid_pin = link_response_valid.pop_front();
+      response_tag_pin = link_response_tag.pop_front();
+
+      // The port takes the tag and word of this cycle at the next rising
+      // edge, and drops both while the restart flag it drives now is high.
+      if (tag_valid_pin === 1'b1) begin
+        if (reset_n && restart_pin === 1'b0) begin
+          model.matcher.enter(tag_pin);
+        end else begin
+          dropped_tags++;
+          if (reset_n)
+            stale_tags++;
+          if (trace)
+            $display("%0.3f ns %s tag %02h dropped at the pins, rst_port_n %b nbr_credit_restart %b", now, name(),
+                     tag_pin, reset_n, restart_pin);
+        end
+      end
+      if (word_valid_pin === 1'b1 && word_restart_pin !== 1'b1 && reset_n && restart_pin === 1'b0)
+        model.compare_responses(response_valid_pin, response_tag_pin);
       pin_restart_words[1] = pin_restart_words[0];
       pin_restart_words[0] = word_valid_pin && word_restart_pin;
     endfunction
@@ -813,9 +873,12 @@
       if (judging) begin
         if ($isunknown(match_valid))
           error($sformatf("unknown value on nbr_match_valid %b", match_valid));
+        // A reset may be asserted within a link delay after a fall. The
+        // neighbor still ends its restart when it sees that fall, because it
+        // must not send restart words while it sees the flag low.
         if (restart_out === 1'b1 && !restarting)
           enter_restart(now);
-        else if (restarting && reset_n && restart_out === 1'b0)
+        else if (restarting && restart_out === 1'b0)
           exit_restart(now);
         if (restarting && reset_n && restart_words > RESTART_WORDS_TO_END + round_trip_cycles())
           error($sformatf("nbr_credit_restart still high after %0d restart words", restart_words));
@@ -889,9 +952,13 @@
       end
 
       // next word
+      // A restart word sent before the neighbor sees a rise would end that
+      // restart early on a delayed link, so idle restart words are sent only
+      // on an undelayed one.
       if (random.chance(invalid_percent)) begin
         word_valid = 0;
-      end else if (!active && gap_remaining == 0 && script.size() == 0 && random.chance(restart_word_percent)) begin
+      end else if (!active && gap_remaining == 0 && script.size() == 0 && !link_delayed() &&
+                   random.chance(restart_word_percent)) begin
         word_valid = 1;
         word_restart = 1;
         word = '0;
@@ -912,13 +979,21 @@
       end
 
       // neighbor tags
+      // With tags_to_restart the neighbor enters a tag in every cycle from a
+      // port reset until it sees the rise, so that tags are still in flight
+      // when a short reset ends.
       if (tag_claimed) begin
         tag_valid = 1;
         tag = claimed_tag;
       end else if (tag_script.size() > 0) begin
         tag_valid = 1;
         tag = tag_script.pop_front();
-      end else if ((tag_due || (sending && random.chance(tag_percent))) && model.matcher.entries.size() < tag_limit) begin
+      end else if ((tag_due || (sending && random.chance(tag_percent))) &&
+                   model.matcher.entries.size() + tags_on_link() < tag_limit) begin
+        tag_valid = 1;
+        tags_waiting.push_back(tag);
+      end else if (tags_to_restart && reset_since_exit &&
+                   model.matcher.entries.size() + tags_on_link() < MATCH_ENTRIES) begin
         tag_valid = 1;
         tags_waiting.push_back(tag);
       end
@@ -926,8 +1001,6 @@
       if (trace)
         $display("%0.3f ns %s word: valid %b restart %b tag %b %h credit %0d %0d %0d data %h", now, name(), word_valid,
                  word_restart, tag_valid, tag, credit[0], credit[1], credit[2], word);
-      if (tag_valid)
-        model.matcher.enter(tag);
       if (word_valid && !word_restart)
         model.take_word(word, now);
 
