`timescale 1ns / 1ps

module lrx_port_tb;

  import lrx_pkg::*;
  import lrx_model_pkg::*;
  import lrx_tb_pkg::*;
  import lrx_port_tb_pkg::*;

  localparam real FCLK_RATIO = 0.9412;
  localparam real RCLK_PERIOD = 10.0;
  localparam real SCAN_CLK_PERIOD = 10.0;
  localparam real POWER_ON_RESET = 60.0;
  localparam real WATCHDOG = 12000.0;
  localparam real MIN_PORT_RESET = 20.0;
  localparam logic [2:0] NODE = 3'd5;

  localparam logic [7:0] SPLIT_A [3] = '{8'h02, 8'h11, 8'h19};
  localparam logic [7:0] SPLIT_SMALL [3] = '{8'h00, 8'h09, 8'h12};

  // clocks
  logic pclk_a;
  logic pclk_b;
  logic fclk;
  logic rclk;
  logic scan_clk;
  wire port_clock;
  real pclk_a_period;

  // resets and rate
  logic rst_port_n;
  logic rst_ring_n;
  logic phy_rate_b;

  // PCS and neighbor
  logic [255:0] word_data;
  logic word_valid;
  logic word_restart;
  logic tag_valid;
  logic [7:0] tag_value;
  wire [1:0] nbr_match_valid;
  wire [1:0][7:0] nbr_match_tag;
  wire [2:0][5:0] nbr_credit_slots;
  wire nbr_credit_restart;

  // queue
  wire qw_clk;
  wire q_wen;
  wire [6:0] q_waddr;
  wire [255:0] q_wdata;
  wire [2:0][7:0] q_wptr_gray;
  wire q_port_halt;
  wire q_port_clear;
  wire [2:0][4:0] q_region;
  logic [2:0][7:0] q_rptr_gray;
  logic q_fab_req;
  logic q_fab_ack;
  logic q_fab_clear;

  // ring and test
  logic ring_in_valid;
  logic ring_in_first;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_first;
  wire [7:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  lrx_port_agent agent;
  lrx_queue_side queue;
  lrx_node_ring_agent ring;
  string test;
  int seed;
  bit feeding;

  lrx_port dut (
    .pclk_a(pclk_a),
    .pclk_b(pclk_b),
    .phy_rate_b(phy_rate_b),
    .rst_port_n(rst_port_n),
    .pcs_rx_data(word_data),
    .pcs_rx_valid(word_valid),
    .pcs_rx_restart(word_restart),
    .nbr_tag_valid(tag_valid),
    .nbr_tag(tag_value),
    .nbr_match_valid(nbr_match_valid),
    .nbr_match_tag(nbr_match_tag),
    .nbr_credit_slots(nbr_credit_slots),
    .nbr_credit_restart(nbr_credit_restart),
    .qw_clk(qw_clk),
    .q_wen(q_wen),
    .q_waddr(q_waddr),
    .q_wdata(q_wdata),
    .q_wptr_gray(q_wptr_gray),
    .q_port_halt(q_port_halt),
    .q_port_clear(q_port_clear),
    .q_region(q_region),
    .q_rptr_gray(q_rptr_gray),
    .q_fab_req(q_fab_req),
    .q_fab_ack(q_fab_ack),
    .q_fab_clear(q_fab_clear),
    .rclk(rclk),
    .rst_ring_n(rst_ring_n),
    .port_id(NODE),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", pclk_a_period))
      pclk_a_period = 1.0;
  end

  // Edges are placed on absolute times, so that rounding to the time
  // precision does not add up over a run.
  initial begin
    realtime edge_time;
    pclk_a = 1'b0;
    edge_time = 0.05;
    #(edge_time);
    forever begin
      pclk_a = ~pclk_a;
      edge_time += pclk_a_period / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial begin
    realtime edge_time;
    pclk_b = 1'b0;
    edge_time = 0.17;
    #(edge_time);
    forever begin
      pclk_b = ~pclk_b;
      edge_time += pclk_a_period;
      #(edge_time - $realtime);
    end
  end

  initial begin
    realtime edge_time;
    fclk = 1'b0;
    edge_time = 0.31;
    #(edge_time);
    forever begin
      fclk = ~fclk;
      edge_time += FCLK_RATIO * pclk_a_period / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial begin
    rclk = 1'b0;
    #1.7;
    forever begin
      rclk = ~rclk;
      #(RCLK_PERIOD / 2.0);
    end
  end

  initial begin
    scan_clk = 1'b0;
    #3.9;
    forever begin
      scan_clk = ~scan_clk;
      #(SCAN_CLK_PERIOD / 2.0);
    end
  end

  // the PCS and the neighbor run on the selected port clock
  assign port_clock = phy_rate_b ? pclk_b : pclk_a;

  // static inputs
  initial begin
    rst_port_n = 1'b0;
    rst_ring_n = 1'b0;
    phy_rate_b = $test$plusargs("test=rate_b") ? 1'b1 : 1'b0;
    word_data = '0;
    word_valid = 1'b0;
    word_restart = 1'b0;
    tag_valid = 1'b0;
    tag_value = '0;
    q_rptr_gray = '0;
    q_fab_req = 1'b1;
    q_fab_ack = 1'b0;
    q_fab_clear = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    feeding = 0;
  end

  // PCS, neighbor and the port side of the queue
  always @(posedge port_clock)
    if (queue != null)
      queue.port_edge(q_fab_req, q_fab_ack, q_fab_clear, $realtime);

  always @(negedge port_clock)
    if (agent != null) begin
      agent.port_cycle(rst_port_n, nbr_credit_restart, nbr_credit_slots, nbr_match_valid, nbr_match_tag, $realtime,
                       word_valid, word_restart, word_data, tag_valid, tag_value);
      queue.port_sample(rst_port_n, q_wen, q_waddr, q_wdata, q_wptr_gray, q_port_halt, q_port_clear, q_region,
                        nbr_credit_slots, $realtime);
      if (feeding && agent.script.size() < 4)
        feed_packet();
    end

  // the top's write stage and memory, and the delay of pointers and handshake
  logic sample_wen;
  logic [6:0] sample_waddr;
  logic [255:0] sample_wdata;
  logic [2:0][7:0] sample_wptr;
  logic sample_halt;
  logic sample_clear;
  logic stage_wen;
  logic [6:0] stage_waddr;
  logic [255:0] stage_wdata;
  logic [2:0][7:0] wptr_delay [2];
  logic halt_delay [2];
  logic clear_delay [2];

  initial begin
    sample_wen = 1'b0;
    sample_waddr = '0;
    sample_wdata = '0;
    sample_wptr = '0;
    sample_halt = 1'b1;
    sample_clear = 1'b0;
    stage_wen = 1'b0;
    stage_waddr = '0;
    stage_wdata = '0;
    for (int i = 0; i < 2; i++) begin
      wptr_delay[i] = '0;
      halt_delay[i] = 1'b1;
      clear_delay[i] = 1'b0;
    end
  end

  // In a netlist qw_clk leaves through clock buffers and may rise after
  // some of the outputs have already changed, so the outputs are taken at
  // the falling edge and clocked in at the next rising edge.
  always @(negedge qw_clk) begin
    sample_wen = queue != null && queue.started && q_wen === 1'b1;
    sample_waddr = q_waddr;
    sample_wdata = q_wdata;
    sample_wptr = q_wptr_gray;
    sample_halt = q_port_halt;
    sample_clear = q_port_clear;
  end

  always @(posedge qw_clk) begin
    if (stage_wen === 1'b1 && queue != null)
      queue.memory_write(stage_waddr, stage_wdata);
    stage_wen <= sample_wen;
    stage_waddr <= sample_waddr;
    stage_wdata <= sample_wdata;
    wptr_delay[0] <= sample_wptr;
    wptr_delay[1] <= wptr_delay[0];
    halt_delay[0] <= sample_halt;
    halt_delay[1] <= halt_delay[0];
    clear_delay[0] <= sample_clear;
    clear_delay[1] <= clear_delay[0];
  end

  // fabric side on its own clock
  logic [2:0][7:0] wptr_sync [2];
  logic halt_sync [2];
  logic clear_sync [2];

  initial begin
    for (int i = 0; i < 2; i++) begin
      wptr_sync[i] = '0;
      halt_sync[i] = 1'b1;
      clear_sync[i] = 1'b0;
    end
  end

  always @(posedge fclk) begin
    if (queue != null) begin
      queue.fabric_cycle(halt_sync[1], clear_sync[1], wptr_sync[1], q_region, $realtime);
      q_fab_req <= queue.fab_req;
      q_fab_ack <= queue.fab_ack;
      q_fab_clear <= queue.fab_clear;
      for (int c = 0; c < 3; c++)
        q_rptr_gray[c] <= to_gray(queue.rptr[c]);
    end
    wptr_sync[0] <= wptr_delay[1];
    wptr_sync[1] <= wptr_sync[0];
    halt_sync[0] <= halt_delay[1];
    halt_sync[1] <= halt_sync[0];
    clear_sync[0] <= clear_delay[1];
    clear_sync[1] <= clear_sync[0];
  end

  always @(negedge fclk)
    if (error_count > 0 && $realtime > first_error_time + 30.0)
      end_run();

  // ring
  always @(negedge rclk)
    if (ring != null)
      ring.ring_cycle(rst_ring_n, ring_out_valid, ring_out_first, ring_out_data, ring_in_valid, ring_in_first,
                      ring_in_data);

  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not finish");
    end_run();
  end

  function automatic void end_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test);
    $finish;
  endfunction

  // packets whose slots fill whole rows, so that no row is ever padded
  function automatic void feed_packet();
    int channel;
    int packet_type;
    channel = agent.random.range(0, 2);
    packet_type = 1 + 4 * channel + agent.random.range(0, 2);
    agent.send(packet_type, 4 + 8 * agent.random.range(0, 7), is_response(4'(packet_type)) ? TAG_FRESH : 0,
               agent.random.chance(30) ? agent.random.range(1, 12) : 0, agent.random.chance(20));
  endfunction

  // waits
  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_running(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (queue.halted() || !queue.running || agent.restarting) begin
      if ($realtime > limit) begin
        fail($sformatf("queue not running %0.0f ns after its restart: q_port_halt %b, fabric running %b, agent restarting %b",
                       timeout_ns, q_port_halt, queue.running, agent.restarting));
        break;
      end
      @(negedge fclk);
    end
  endtask

  task automatic wait_credit_full(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!agent.credit_full()) begin
      if ($realtime > limit) begin
        agent.error($sformatf("initial credit %0d %0d %0d, expected %0d %0d %0d", agent.credit[0], agent.credit[1],
                              agent.credit[2], agent.model.initial_credit(0), agent.model.initial_credit(1),
                              agent.model.initial_credit(2)));
        break;
      end
      @(negedge fclk);
    end
  endtask

  task automatic wait_sender_idle(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!agent.idle()) begin
      if ($realtime > limit) begin
        agent.error($sformatf("sender still busy after %0.0f ns, %0d packets scripted, credit %0d %0d %0d",
                              timeout_ns, agent.script.size(), agent.credit[0], agent.credit[1], agent.credit[2]));
        break;
      end
      @(negedge fclk);
    end
  endtask

  task automatic wait_fabric(bit level, int which, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      @(posedge fclk);
      #0.01;
      if ((which == ACK ? queue.fab_ack : which == CLEAR ? queue.fab_clear : queue.fab_req) == level)
        break;
      if ($realtime > limit) begin
        fail($sformatf("fabric handshake level %0d did not reach %b in %0.0f ns", which, level, timeout_ns));
        break;
      end
    end
  endtask

  task automatic ring_wait(real timeout_ns = 2000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (ring.busy()) begin
      if ($realtime > limit) begin
        fail($sformatf("ring: %0d frames waiting and %0d in flight after %0.0f ns", ring.waiting.size(),
                       ring.flight.size(), timeout_ns));
        break;
      end
      @(negedge rclk);
    end
  endtask

  function automatic void write_regions(logic [7:0] regions [3]);
    for (int c = 0; c < 3; c++)
      void'(ring.post(1, NODE, ADDR_REGION0 + 8'(c), regions[c]));
  endfunction

  // resets move between clock edges
  task automatic assert_port_reset();
    #0.013;
    rst_port_n = 1'b0;
    agent.port_reset_asserted($realtime);
  endtask

  task automatic release_port_reset();
    #0.013;
    rst_port_n = 1'b1;
  endtask

  task automatic port_reset(real hold_ns);
    assert_port_reset();
    wait_ns(hold_ns);
    release_port_reset();
  endtask

  task automatic fabric_reset(int cycles);
    @(negedge fclk);
    queue.fabric_reset = 1;
    agent.fabric_reset_asserted($realtime);
    repeat (cycles)
      @(negedge fclk);
    queue.fabric_reset = 0;
  endtask

  // a short fabric reset once fab_clear has been up for the given cycles
  task automatic clear_glitch(int cycles, int length = 2);
    fabric_reset(32);
    wait_fabric(1, CLEAR, 500.0);
    repeat (cycles)
      @(posedge fclk);
    fabric_reset(length);
    wait_running(1000.0);
  endtask

  task automatic switch_rate(bit rate_b);
    assert_port_reset();
    wait_ns(5.0);
    phy_rate_b = rate_b;
    wait_ns(45.0);
    release_port_reset();
    wait_running(1500.0);
  endtask

  // traffic settings
  function automatic void traffic(int load, int gaps, int invalid, int read);
    agent.sending = 1;
    agent.load_percent = load;
    agent.gap_percent = gaps;
    agent.gap_max = 12;
    agent.invalid_percent = invalid;
    agent.restart_word_percent = (invalid > 0) ? 2 : 0;
    queue.read_percent = read;
  endfunction

  function automatic int type_of_channel(int channel, int choice);
    return 1 + 4 * channel + (choice % 3);
  endfunction

  // final packets, drain and end checks
  task automatic drain_and_check();
    realtime limit;
    feeding = 0;
    agent.sending = 0;
    wait_sender_idle(3000.0);
    wait_running(2000.0);
    queue.read_percent = 100;
    agent.invalid_percent = 0;
    agent.restart_word_percent = 0;
    for (int c = 0; c < 3; c++)
      agent.send(type_of_channel(c, c), agent.random.range(0, MAX_DATA_SLOTS), TAG_NEXT, agent.random.range(0, 9));
    wait_sender_idle(2000.0);
    limit = $realtime + 2000.0;
    while ((agent.model.pending_packets() > 0 || !queue.empty()) && $realtime < limit)
      @(negedge fclk);
    wait_ns(60.0);
    ring_wait();
    agent.final_check();
    for (int c = 0; c < 3; c++)
      if (queue.unread(c) != 0)
        agent.error($sformatf("channel %0d: %0d rows left unread at the end", c, queue.unread(c)));
  endtask

  function automatic void report_coverage(bit required);
    string missing;
    missing = "";
    for (int t = 1; t <= 11; t++)
      if (agent.model.type_count[t] == 0)
        missing = {missing, $sformatf(" type %0d", t)};
    for (int i = 0; i < 8; i++)
      if (agent.model.header_position_count[i] == 0)
        missing = {missing, $sformatf(" header in slot %0d", i)};
    if (agent.model.zero_length_count == 0)
      missing = {missing, " length 0"};
    if (agent.model.full_length_count == 0)
      missing = {missing, " length 64"};
    if (agent.model.two_header_words == 0)
      missing = {missing, " two headers in a word"};
    if (agent.model.split_header_count == 0)
      missing = {missing, " header across words"};
    $display("coverage: %0d headers, length 0 %0d, length 64 %0d, two headers %0d, split headers %0d",
             agent.model.header_count, agent.model.zero_length_count, agent.model.full_length_count,
             agent.model.two_header_words, agent.model.split_header_count);
    if (required && missing != "")
      fail({"coverage missing:", missing});
  endfunction

  // full load
  task automatic test_stream(bit rate_b);
    real period;
    real minimum;
    real rate;
    period = rate_b ? 2.0 * pclk_a_period : pclk_a_period;
    minimum = 255.0 * pclk_a_period / period;
    traffic(100, 0, 0, 100);
    agent.tag_percent = 60;
    wait_ns(rate_b ? 400.0 : 300.0);
    agent.window_cycles = 0;
    agent.window_slots = 0;
    agent.window_payload = 0;
    agent.window_open = 1;
    wait_ns(rate_b ? 1400.0 : 1500.0);
    agent.window_open = 0;

    // stalled fabric, so that credit runs out
    queue.read_percent = rate_b ? 20 : 45;
    wait_ns(400.0);
    queue.read_percent = 100;
    wait_ns(100.0);
    drain_and_check();
    rate = agent.window_rate(period, 0);
    $display("%0.3f Gb/s accepted, %0.3f Gb/s payload over %0d cycles", rate, agent.window_rate(period, 1),
             agent.window_cycles);
    if (rate < minimum)
      agent.error($sformatf("accepted %0.3f Gb/s, below %0.1f Gb/s", rate, minimum));
    $display("FIGURE %s %0.3f", rate_b ? "port_rate_b_gbps" : "port_rate_a_gbps", rate);
    report_coverage(!rate_b);
  endtask

  // one region write, then a port reset that must keep the split in use
  task automatic invalid_split(logic [7:0] address, logic [7:0] value);
    void'(ring.post(1, NODE, address, value));
    ring_wait();
    agent.sending = 0;
    wait_sender_idle(1000.0);
    port_reset(20.0);
    wait_running(1000.0);
    wait_credit_full(500.0);
    void'(ring.post(0, NODE, ADDR_STATUS, 8'h00));
    void'(ring.post(1, NODE, ADDR_STATUS, 8'h20));
    void'(ring.post(0, NODE, ADDR_STATUS, 8'h00));
    ring_wait();
    agent.sending = 1;
    wait_ns(200.0);
  endtask

  // port and fabric restarts, region changes and a rate switch
  task automatic test_restart();
    realtime limit;
    realtime asserted;
    traffic(85, 15, 3, 70);
    agent.zero_percent = 5;
    agent.full_percent = 30;
    agent.tag_on_restart_exit = 1;
    wait_ns(200.0);

    // port reset with rows queued and a packet half sent
    queue.read_percent = 0;
    limit = $realtime + 300.0;
    while (!(agent.active && agent.total - agent.index > 8 && !queue.empty()) && $realtime < limit)
      @(negedge port_clock);
    $display("port reset with %0d rows queued", queue.unread(0) + queue.unread(1) + queue.unread(2));
    agent.restart_invalid_percent = 40;
    port_reset(20.0);
    queue.read_percent = 70;
    wait_running(1000.0);
    wait_ns(150.0);

    // long and two-cycle fabric resets while the port runs
    fabric_reset(32);
    wait_running(1000.0);
    wait_ns(200.0);
    fabric_reset(2);
    wait_running(1000.0);
    wait_ns(150.0);

    // ring registers and a new split
    void'(ring.post(0, NODE, ADDR_ID, 8'h00));
    for (int c = 0; c < 3; c++)
      void'(ring.post(0, NODE, ADDR_REGION0 + 8'(c), 8'h00));
    void'(ring.post(0, NODE, ADDR_STATUS, 8'h00));
    void'(ring.post(0, 2, ADDR_ID, 8'h5a));
    void'(ring.post(1, NODE, ADDR_REGION0, 8'h33, 1));
    write_regions(SPLIT_A);
    for (int c = 0; c < 3; c++)
      void'(ring.post(0, NODE, ADDR_REGION0 + 8'(c), 8'h00));
    ring_wait();
    agent.sending = 0;
    wait_sender_idle(1000.0);
    port_reset(20.0);
    wait_running(1000.0);
    wait_credit_full(500.0);
    agent.sending = 1;
    wait_ns(300.0);

    // invalid splits are not taken: a size code of 3, then channels 1 and 2
    // on the same rows with every region valid on its own
    invalid_split(ADDR_REGION0, 8'h03);
    void'(ring.post(1, NODE, ADDR_REGION0, SPLIT_A[0]));
    invalid_split(ADDR_REGION2, SPLIT_A[1]);

    // rate B and back
    switch_rate(1);
    wait_ns(300.0);
    fabric_reset(2);
    wait_running(1000.0);
    wait_ns(150.0);
    switch_rate(0);
    wait_ns(200.0);

    // two-cycle fabric resets inside a port restart
    assert_port_reset();
    asserted = $realtime;
    wait_fabric(1, ACK, 200.0);
    fabric_reset(2);
    wait_ns(asserted + 20.0 - $realtime);
    release_port_reset();
    wait_fabric(1, CLEAR, 200.0);
    fabric_reset(2);
    wait_running(1000.0);
    wait_ns(150.0);

    // fab_clear up for one to three fabric cycles, then a reset of 20 cycles
    for (int cycles = 0; cycles < 3; cycles++) begin
      clear_glitch(cycles);
      wait_ns(100.0);
    end
    clear_glitch(1, 20);
    wait_ns(100.0);
    drain_and_check();
    $display("%0d queue runs, %0d fabric runs, %0d ring frames checked", queue.runs, queue.fabric_runs,
             ring.frames_checked);
  endtask

  // A port reset's one-step clear of an error count against the ring node's
  // first edge out of a ring reset. The ring reset rises 1.3 ns after an rclk
  // edge E0, so the node takes its first byte at E3 = E0 + 30 ns. The port
  // reset falls 2.5 port cycles before the port edge 0.65 ns ahead of E3,
  // whose synchronizer output then rises one port cycle before that edge, and
  // the count's code can clear at that edge. Reads whose headers the node takes
  // at E3, E6, E9 and E12 must return counts that existed: at most the count
  // before the reset, at least zero, and never rising. (Rate A, whose port
  // edges lie 0.05 ns after whole nanoseconds and rclk's 1.7 ns after.)
  task automatic count_clear_round(logic [7:0] address, int events);
    lrx_ring_request reads [4];
    lrx_ring_request request;
    realtime e0;
    int count_before;
    int last;
    agent.sending = 0;
    agent.tag_percent = 0;
    wait_sender_idle(1000.0);
    if (address == ADDR_MISMATCH_COUNT)
      agent.enter_tag(8'h77);
    for (int i = 0; i < events; i++)
      agent.send(4 + i % 4, 0, (address == ADDR_MISMATCH_COUNT) ? 8'h78 : 8'h46, 0);
    wait_sender_idle(4000.0);
    wait_ns(2.0 * events + 100.0);
    count_before = (address == ADDR_MISMATCH_COUNT) ? agent.model.matcher.mismatch_count : agent.model.matcher.orphan_count;
    if (count_before != events)
      fail($sformatf("count_clear: the model counts %0d events, expected %0d", count_before, events));
    request = ring.post(0, NODE, address, 8'h00);
    ring_wait();

    @(posedge rclk);
    #1.3;
    rst_ring_n = 1'b0;
    agent.model.region_registers[0] = {3'b000, REGION0_RESET};
    agent.model.region_registers[1] = {3'b000, REGION1_RESET};
    agent.model.region_registers[2] = {3'b000, REGION2_RESET};
    agent.model.clear_status(8'hff);
    repeat (3) @(posedge rclk);
    e0 = $realtime;
    #1.3;
    rst_ring_n = 1'b1;
    wait_ns(e0 + 21.0 - $realtime);
    for (int i = 0; i < 4; i++) begin
      reads[i] = ring.post(0, NODE, address, 8'h00);
      reads[i].expect_mask = 8'h00;
    end
    wait_ns(e0 + 30.0 - 0.65 - 2.5 - 0.013 - $realtime);
    assert_port_reset();
    wait_ns(e0 + 26.85 + MIN_PORT_RESET - $realtime);
    release_port_reset();
    ring_wait();
    last = count_before;
    for (int i = 0; i < 4; i++) begin
      $display("count_clear: %s header at E%0d returned %0d, %0d before the reset", reads[i].describe(), 3 + 3 * i,
               reads[i].result, count_before);
      if (!reads[i].finished)
        fail($sformatf("count_clear: %s did not return", reads[i].describe()));
      else if (int'(reads[i].result) > last)
        fail($sformatf("count_clear: %s with its header at E%0d returned %0d, above %0d (%s)", reads[i].describe(),
                       3 + 3 * i, reads[i].result, last, i == 0 ? "the count before the reset" : "the read before it"));
      else
        last = int'(reads[i].result);
    end
    wait_running(1000.0);
    wait_ns(400.0);
    void'(ring.post(0, NODE, address, 8'h00));
    ring_wait();
  endtask

  task automatic test_count_clear();
    count_clear_round(ADDR_MISMATCH_COUNT, 200);
    count_clear_round(ADDR_ORPHAN_COUNT, 150);
    drain_and_check();
  endtask

  // credit return after single reads
  task automatic latency_phase(real fill_ns, real read_ns);
    feeding = 1;
    queue.read_percent = 100;
    wait_ns(200.0);
    queue.read_percent = 0;
    wait_ns(fill_ns);
    queue.read_percent = 3;
    wait_ns(read_ns);
    queue.read_percent = 40;
    wait_ns(200.0);
    feeding = 0;
  endtask

  task automatic test_credit_latency();
    agent.sending = 0;
    agent.tag_percent = 0;
    write_regions(SPLIT_SMALL);
    ring_wait();
    port_reset(20.0);
    wait_running(1000.0);
    wait_credit_full(500.0);

    queue.exact_credit = 1;
    latency_phase(300.0, 800.0);
    wait_sender_idle(1000.0);
    switch_rate(1);
    wait_credit_full(500.0);
    latency_phase(300.0, 900.0);
    wait_sender_idle(1000.0);

    // padded rows, checked with the pad allowance
    queue.exact_credit = 0;
    traffic(80, 20, 0, 60);
    agent.length_max = 12;
    agent.zero_percent = 20;
    agent.full_percent = 5;
    wait_ns(400.0);
    drain_and_check();
    $display("credit returned %0d to %0d port cycles after %0d single reads", queue.latency_min, queue.latency_max,
             queue.latency_count);
    if (queue.latency_count < 50)
      fail($sformatf("only %0d reads had their credit return timed", queue.latency_count));
    $display("FIGURE credit_return_cycles %0d", queue.latency_max);
  endtask

  initial begin
    realtime start;
    test = "stream";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    agent = new(int'(NODE), seed);
    agent.trace = $test$plusargs("trace");
    queue = new(agent, seed);
    ring = new(int'(NODE), agent.model, seed);

    // power-on reset
    wait_ns(POWER_ON_RESET);
    rst_port_n = 1'b1;
    rst_ring_n = 1'b1;
    queue.fabric_reset = 0;
    agent.fabric_reset_released();
    wait_running(1000.0);
    wait_credit_full(500.0);
    start = $realtime;

    case (test)
      "stream": test_stream(0);
      "rate_b": test_stream(1);
      "restart": test_restart();
      "credit_latency": test_credit_latency();
      "count_clear": test_count_clear();
      default: fail({"unknown test ", test});
    endcase

    $display("%0d packets written, %0d dropped at restarts, %0d rows written, %0d rows read, largest credit excess %0d",
             agent.delivered(), agent.lost(), queue.rows_written, queue.rows_read, agent.max_excess);
    $display("test %s: %0.0f ns after reset", test, $realtime - start);
    end_run();
  end

endmodule
