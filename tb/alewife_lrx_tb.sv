`timescale 1ns / 1ps

module alewife_lrx_tb;

  import lrx_pkg::*;
  import lrx_model_pkg::*;
  import lrx_tb_pkg::*;

  localparam real PCLK_A_PERIOD = 1.0;
  localparam real PCLK_B_PERIOD = 2.0;
  localparam real RCLK_PERIOD = 10.0;
  localparam real SCAN_CLK_PERIOD = 10.0;
  localparam real SCAN_CLK_PHASE = 8.53;
  localparam real POWER_ON_RESET = 60.0;
  localparam real MIN_RESET = 16.0;
  localparam real WATCHDOG = 20000.0;
  localparam real RING_RESET_LEADS [5] = '{2.0, 4.0, 6.0, 8.0, 10.0};

  // the longest link round trip, 64 ns, in port cycles out and back
  localparam int LINK_OUT_A = 32;
  localparam int LINK_IN_A = 31;
  localparam int LINK_OUT_B = 16;
  localparam int LINK_IN_B = 15;

  localparam logic [7:0] SPLIT_EVEN [3] = '{8'h00, 8'h04, 8'h08};
  localparam logic [7:0] SPLIT_A [3] = '{8'h02, 8'h11, 8'h19};
  localparam logic [7:0] SPLIT_B [3] = '{8'h11, 8'h02, 8'h19};
  localparam logic [7:0] SPLIT_C [3] = '{8'h11, 8'h19, 8'h02};
  localparam logic [7:0] SPLIT_D [3] = '{8'h02, 8'h10, 8'h14};
  localparam logic [7:0] SPLIT_E [3] = '{8'h00, 8'h09, 8'h12};
  localparam logic [7:0] SPLIT_F [3] = '{8'h01, 8'h11, 8'h09};
  localparam logic [7:0] SPLIT_G [3] = '{8'h00, 8'h11, 8'h09};
  localparam logic [7:0] SPLIT_RESET [3] = '{{3'b000, REGION0_RESET}, {3'b000, REGION1_RESET},
                                             {3'b000, REGION2_RESET}};

  // One fault each: channels 1 and 2 overlap, 0 and 2 overlap, 0 and 1
  // overlap, size code 3. No overlap is with a 64-row region at row 64,
  // because the mutation check's own netlist of the RTL, as it simulates it,
  // does not flag those.
  localparam logic [7:0] SPLIT_FAULTY [4][3] = '{'{8'h01, 8'h11, 8'h11}, '{8'h08, 8'h12, 8'h09},
                                                  '{8'h01, 8'h01, 8'h09}, '{8'h01, 8'h12, 8'h07}};

  // Clocks, resets and static inputs start at their first value, so that no
  // edge at time 0 calls an agent whatever the simulator's start values.
  // clocks
  logic fclk = 1'b0;
  logic pclk_a [PORTS] = '{default: 1'b0};
  logic pclk_b [PORTS] = '{default: 1'b0};
  logic rclk = 1'b0;
  logic scan_clk = 1'b0;
  wire port_clock [PORTS];
  wire fabric_clock;
  wire ring_clock;
  real fclk_period;
  bit functional_clocks = 1;
  bit scan_clock_on = 0;

  // resets and rate
  logic rst_fab_n = 1'b0;
  logic [7:0] rst_port_n = '0;
  logic rst_ring_n = 1'b0;
  logic [7:0] phy_rate_b = '0;

  // ports of the design
  wire [7:0][255:0] pcs_rx_data;
  wire [7:0] pcs_rx_valid;
  wire [7:0] pcs_rx_restart;
  wire [7:0] nbr_tag_valid;
  wire [7:0][7:0] nbr_tag;
  wire [7:0][1:0] nbr_match_valid;
  wire [7:0][1:0][7:0] nbr_match_tag;
  wire [7:0][2:0][5:0] nbr_credit_slots;
  wire [7:0] nbr_credit_restart;
  wire [7:0] eg_valid;
  logic [7:0] eg_ready = '0;
  wire [7:0][255:0] eg_data;
  wire [7:0][1:0] eg_channel;
  wire [7:0] eg_restart;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_first;
  wire [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // per-port drive
  logic [255:0] word_data [PORTS] = '{default: '0};
  logic word_valid [PORTS] = '{default: 1'b0};
  logic word_restart [PORTS] = '{default: 1'b0};
  logic tag_valid [PORTS] = '{default: 1'b0};
  logic [7:0] tag_value [PORTS] = '{default: '0};

  realtime restart_fall [PORTS] = '{default: 0.0};
  realtime reset_start [PORTS] = '{default: 0.0};
  realtime reset_length [PORTS] = '{default: 0.0};

  // egress in test mode
  bit test_egress = 0;
  bit test_ready [PORTS] = '{default: 1'b0};
  bit test_pending [PORTS];
  logic [255:0] test_held [PORTS];
  int test_rows [PORTS] = '{default: 0};
  logic [255:0] test_last_read [PORTS] = '{default: '0};
  logic [255:0] test_sent_rows [$];
  int test_sent_port = -1;

  lrx_port_agent agent [PORTS];
  lrx_ring_agent ring;
  string test;
  int seed;
  int trace_port = -1;

  alewife_lrx dut (
    .fclk(fclk),
    .pclk_a0(pclk_a[0]),
    .pclk_a1(pclk_a[1]),
    .pclk_a2(pclk_a[2]),
    .pclk_a3(pclk_a[3]),
    .pclk_a4(pclk_a[4]),
    .pclk_a5(pclk_a[5]),
    .pclk_a6(pclk_a[6]),
    .pclk_a7(pclk_a[7]),
    .pclk_b0(pclk_b[0]),
    .pclk_b1(pclk_b[1]),
    .pclk_b2(pclk_b[2]),
    .pclk_b3(pclk_b[3]),
    .pclk_b4(pclk_b[4]),
    .pclk_b5(pclk_b[5]),
    .pclk_b6(pclk_b[6]),
    .pclk_b7(pclk_b[7]),
    .rclk(rclk),
    .scan_clk(scan_clk),
    .rst_fab_n(rst_fab_n),
    .rst_port_n(rst_port_n),
    .rst_ring_n(rst_ring_n),
    .phy_rate_b(phy_rate_b),
    .pcs_rx_data(pcs_rx_data),
    .pcs_rx_valid(pcs_rx_valid),
    .pcs_rx_restart(pcs_rx_restart),
    .nbr_tag_valid(nbr_tag_valid),
    .nbr_tag(nbr_tag),
    .nbr_match_valid(nbr_match_valid),
    .nbr_match_tag(nbr_match_tag),
    .nbr_credit_slots(nbr_credit_slots),
    .nbr_credit_restart(nbr_credit_restart),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_channel(eg_channel),
    .eg_restart(eg_restart),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", fclk_period))
      fclk_period = 0.9412;
    #0.31;
    forever begin
      wait (functional_clocks);
      fclk = 1'b1;
      #(fclk_period / 2.0);
      fclk = 1'b0;
      #(fclk_period / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      wait (functional_clocks);
      rclk = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b0;
      #(RCLK_PERIOD / 2.0);
    end
  end

  // Hold scan_clk low except in the ring run and in test mode, so that a
  // functional clock fed from it stops. The ring run rises it while rclk is
  // low, so that scan_clk reaching the ring clock with test_mode low moves the
  // ring's edges.
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "ring") begin
      #(SCAN_CLK_PHASE);
      forever begin
        scan_clk = 1'b1;
        #(SCAN_CLK_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_CLK_PERIOD / 2.0);
      end
    end
    forever begin
      wait (scan_clock_on);
      scan_clk = 1'b1;
      #(SCAN_CLK_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_CLK_PERIOD / 2.0);
    end
  end

  // test mode puts every domain, and so the bench's own agents, on scan_clk
  assign fabric_clock = test_mode ? scan_clk : fclk;
  assign ring_clock = test_mode ? scan_clk : rclk;

  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      #(0.05 + 0.113 * k);
      forever begin
        wait (functional_clocks);
        pclk_a[k] = 1'b1;
        #(PCLK_A_PERIOD / 2.0);
        pclk_a[k] = 1'b0;
        #(PCLK_A_PERIOD / 2.0);
      end
    end

    initial begin
      #(0.17 + 0.227 * k);
      forever begin
        wait (functional_clocks);
        pclk_b[k] = 1'b1;
        #(PCLK_B_PERIOD / 2.0);
        pclk_b[k] = 1'b0;
        #(PCLK_B_PERIOD / 2.0);
      end
    end

    // the PCS and the neighbor run on the selected port clock
    assign port_clock[k] = test_mode ? scan_clk : phy_rate_b[k] ? pclk_b[k] : pclk_a[k];
  end

  // rate of the ports
  initial
    if ($test$plusargs("test=rate_b"))
      phy_rate_b = '1;

  // port side: PCS and neighbor
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    assign pcs_rx_data[k] = word_data[k];
    assign pcs_rx_valid[k] = word_valid[k];
    assign pcs_rx_restart[k] = word_restart[k];
    assign nbr_tag_valid[k] = tag_valid[k];
    assign nbr_tag[k] = tag_value[k];

    always @(negedge nbr_credit_restart[k])
      restart_fall[k] = $realtime;

    // A wire that settles at time 0 can show an edge there, which is no clock edge.
    always @(posedge port_clock[k])
      if (agent[k] != null && $realtime > 0)
        agent[k].port_edge($realtime);

    always @(negedge port_clock[k])
      if (agent[k] != null && $realtime > 0)
        agent[k].port_cycle(rst_port_n[k], nbr_credit_restart[k], nbr_credit_slots[k], nbr_match_valid[k],
                            nbr_match_tag[k], $realtime, word_valid[k], word_restart[k], word_data[k],
                            tag_valid[k], tag_value[k]);
  end

  // fabric side: egress consumers
  always @(negedge fabric_clock) begin
    logic ready;
    for (int k = 0; k < PORTS; k++)
      if (test_egress)
        eg_ready[k] = test_take(k);
      else if (agent[k] != null && $realtime > 0) begin
        agent[k].fabric_cycle(rst_fab_n, eg_valid[k], eg_data[k], eg_channel[k], eg_restart[k], $realtime, ready);
        eg_ready[k] = ready;
      end
    if (error_count > 0 && $realtime > first_error_time + 30.0)
      end_run();
  end

  // ring driver and monitor, held while the top's node is in reset
  always @(negedge ring_clock)
    if (ring != null && $realtime > 0)
      ring.ring_cycle(rst_ring_n && rst_fab_n, ring_out_valid, ring_out_first, ring_out_data, ring_in_valid,
                      ring_in_first, ring_in_data);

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

  // waits
  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_ports_ready(logic [7:0] ports, bit full_credit, real timeout_ns);
    realtime limit;
    bit ready;
    limit = $realtime + timeout_ns;
    forever begin
      ready = 1;
      for (int k = 0; k < PORTS; k++)
        if (ports[k] && (!agent[k].ready_to_send() || (full_credit && !agent[k].credit_full())))
          ready = 0;
      if (ready)
        break;
      if ($realtime > limit) begin
        for (int k = 0; k < PORTS; k++)
          if (ports[k] && (!agent[k].ready_to_send() || (full_credit && !agent[k].credit_full())))
            // format strings built by concatenation print garbage in Verilator
            agent[k].error({$sformatf("not running %0.0f ns after its restart: restarting %0b, ", timeout_ns,
                                      agent[k].restarting),
                            $sformatf("credit %0d %0d %0d, expected %0d %0d %0d", agent[k].credit[0],
                                      agent[k].credit[1], agent[k].credit[2], agent[k].model.initial_credit(0),
                                      agent[k].model.initial_credit(1), agent[k].model.initial_credit(2))});
        break;
      end
      @(negedge fabric_clock);
    end
    if (full_credit) begin
      wait_ns(40.0);
      for (int k = 0; k < PORTS; k++)
        if (ports[k] && !agent[k].credit_full())
          agent[k].error($sformatf("initial credit %0d %0d %0d, expected %0d %0d %0d", agent[k].credit[0],
                                   agent[k].credit[1], agent[k].credit[2], agent[k].model.initial_credit(0),
                                   agent[k].model.initial_credit(1), agent[k].model.initial_credit(2)));
    end
  endtask

  task automatic wait_senders_idle(logic [7:0] ports, real timeout_ns);
    realtime limit;
    bit idle;
    limit = $realtime + timeout_ns;
    forever begin
      idle = 1;
      for (int k = 0; k < PORTS; k++)
        if (ports[k] && !agent[k].idle())
          idle = 0;
      if (idle)
        break;
      if ($realtime > limit) begin
        for (int k = 0; k < PORTS; k++)
          if (ports[k] && !agent[k].idle())
            agent[k].error($sformatf("sender still busy after %0.0f ns, %0d packets scripted, credit %0d %0d %0d",
                                     timeout_ns, agent[k].script.size(), agent[k].credit[0], agent[k].credit[1],
                                     agent[k].credit[2]));
        break;
      end
      @(negedge fabric_clock);
    end
  endtask

  task automatic ring_wait(real timeout_ns = 4000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (ring.busy()) begin
      if ($realtime > limit) begin
        fail($sformatf("ring: %0d frames waiting and %0d in the ring after %0.0f ns, first %s", ring.waiting.size(),
                       ring.flight.size(), timeout_ns,
                       (ring.flight.size() > 0) ? ring.flight[0].describe() : "none"));
        break;
      end
      @(negedge ring_clock);
    end
  endtask

  function automatic void ring_write(int node, logic [7:0] address, logic [7:0] data);
    void'(ring.post(1, node, address, data));
  endfunction

  function automatic void ring_read(int node, logic [7:0] address);
    void'(ring.post(0, node, address, 8'h00));
  endfunction

  function automatic void write_regions(int port, logic [7:0] regions [3]);
    for (int c = 0; c < 3; c++)
      ring_write(port, ADDR_REGION0 + 8'(c), regions[c]);
  endfunction

  function automatic real round_trip_ns(int port);
    return real'(agent[port].round_trip_cycles()) * (phy_rate_b[port] ? PCLK_B_PERIOD : PCLK_A_PERIOD);
  endfunction

  // A reset shorter than the link round trip ends while tags entered before
  // the neighbor saw the rise are still on the link, and the port must drop
  // them. Four port cycles cover the rise of nbr_credit_restart.
  function automatic void expect_stale_tags(int port);
    real cycle_ns;
    cycle_ns = phy_rate_b[port] ? PCLK_B_PERIOD : PCLK_A_PERIOD;
    if (agent[port].stale_tags == 0 && round_trip_ns(port) > reset_length[port] + 4.0 * cycle_ns)
      agent[port].error($sformatf({"no tag reached nbr_tag between the end of its %0.1f ns reset ",
                                   "and the fall of nbr_credit_restart"}, reset_length[port]));
    $display("port %0d: %0d tags dropped at the pins after its %0.1f ns reset ended", port, agent[port].stale_tags,
             reset_length[port]);
    agent[port].stale_tags = 0;
  endfunction

  // reset pins move between clock edges
  task automatic assert_port_reset(int port);
    #0.013;
    rst_port_n[port] = 1'b0;
    reset_start[port] = $realtime;
    agent[port].port_reset_asserted($realtime);
  endtask

  // Restart words sent before the neighbor saw the last fall of
  // nbr_credit_restart must reach the port while it is in reset, so the
  // release waits one link round trip after that fall. A fall in the first
  // cycles of the reset, before it reaches the port, counts too.
  task automatic release_port_reset(int port);
    #0.013;
    if ($realtime - restart_fall[port] < round_trip_ns(port))
      fail({$sformatf("rst_port_n[%0d] released %0.3f ns after nbr_credit_restart[%0d] fell, ", port,
                      $realtime - restart_fall[port], port),
            $sformatf("within one link round trip of %0.3f ns", round_trip_ns(port))});
    rst_port_n[port] = 1'b1;
    reset_length[port] = $realtime - reset_start[port];
  endtask

  // Assert the reset again for exactly the minimum time as soon as the first
  // credit after a restart shows on the pins, the earliest sign there that
  // port_halt has fallen, but late enough that its release comes one link
  // round trip after nbr_credit_restart fell. The pins are polled every 10 ps.
  task automatic reset_after_restart(int port);
    realtime limit;
    realtime asserted;
    realtime released;
    limit = $realtime + 1000.0;
    while (nbr_credit_slots[port] === '0 && $realtime < limit)
      #0.01;
    if (nbr_credit_slots[port] === '0) begin
      agent[port].error("no credit 1000 ns after the reset was released");
      return;
    end
    while ($realtime - restart_fall[port] < round_trip_ns(port) - MIN_RESET)
      #0.01;
    $display("port %0d reset again %0.3f ns after nbr_credit_restart fell, link round trip %0.3f ns", port,
             $realtime - restart_fall[port], round_trip_ns(port));
    assert_port_reset(port);
    asserted = $realtime;
    agent[port].fresh_rows_after = asserted;
    // 16 ns between the pin edges
    wait_ns(MIN_RESET - 0.013);
    release_port_reset(port);
    released = $realtime;
    $display("port %0d reset again at its first credit after a restart, for %0.3f ns", port, released - asserted);
  endtask

  task automatic reset_ports(logic [7:0] ports, real hold_ns);
    for (int k = 0; k < PORTS; k++)
      if (ports[k])
        assert_port_reset(k);
    wait_ns(hold_ns);
    for (int k = 0; k < PORTS; k++)
      if (ports[k])
        release_port_reset(k);
  endtask

  task automatic assert_fabric_reset();
    @(negedge fclk);
    #0.2;
    rst_fab_n = 1'b0;
    for (int k = 0; k < PORTS; k++)
      agent[k].fabric_reset_asserted($realtime);
  endtask

  task automatic release_fabric_reset();
    #0.013;
    rst_fab_n = 1'b1;
    for (int k = 0; k < PORTS; k++)
      agent[k].fabric_reset_released();
  endtask

  task automatic reset_fabric(real hold_ns);
    assert_fabric_reset();
    wait_ns(hold_ns);
    release_fabric_reset();
  endtask

  // Rows taken while the fabric side runs on scan_clk. The first
  // READ_AHEAD_ROWS rows of a port left the memory before test mode and are
  // checked by the model. Every later row read in test mode repeats the last
  // of them. Rows of test_sent_port hold slots written in test mode, which
  // must not reach the memory.
  function automatic bit test_take(int port);
    string message;
    bit ready;
    ready = test_ready[port];
    if (eg_valid[port] !== 1'b1 || !ready)
      return ready;
    test_rows[port]++;
    if (port == test_sent_port) begin
      foreach (test_sent_rows[i])
        if (eg_data[port] === test_sent_rows[i])
          agent[port].error($sformatf("row %0d of the slots sent in test mode was stored: %064h", i, eg_data[port]));
    end else if (test_rows[port] <= READ_AHEAD_ROWS) begin
      message = agent[port].model.take_row(eg_data[port], int'(eg_channel[port]), eg_restart[port], 0, $realtime);
      if (message != "")
        agent[port].error({"row read before test mode: ", message});
      test_last_read[port] = eg_data[port];
    end else if (eg_data[port] !== test_last_read[port] || eg_channel[port] !== 2'd1 || eg_restart[port] !== 1'b0) begin
      agent[port].error($sformatf("row %0d in test mode: channel %0d restart %b data %064h, expected the last row read before test mode, %064h",
                                  test_rows[port], eg_channel[port], eg_restart[port], eg_data[port],
                                  test_last_read[port]));
    end
    return ready;
  endfunction

  // Functional clocks stop low, and test_mode changes only while every clock
  // is low, since the test clock muxes are not glitch-free.
  task automatic enter_test_mode();
    functional_clocks = 0;
    wait_ns(2.0 * RCLK_PERIOD);
    test_mode = 1'b1;
    wait_ns(1.0);
    scan_clock_on = 1;
  endtask

  task automatic leave_test_mode();
    scan_clock_on = 0;
    wait_ns(SCAN_CLK_PERIOD);
    test_mode = 1'b0;
    wait_ns(1.0);
    functional_clocks = 1;
  endtask

  task automatic scan_edges(int count);
    repeat (count) @(posedge scan_clk);
    @(negedge scan_clk);
  endtask

  // rows that the packets of one channel fill, from slot 0 of a row
  function automatic void rows_of_packets(int port, int channel);
    lrx_channel_record record;
    lrx_packet packet;
    logic [255:0] row;
    int fill;
    record = agent[port].model.channels[channel];
    test_sent_rows.delete();
    fill = 0;
    row = '0;
    foreach (record.packets[i]) begin
      packet = record.packets[i];
      foreach (packet.slots[j]) begin
        row[SLOT_BITS*fill +: SLOT_BITS] = packet.slots[j];
        fill++;
        if (fill == SLOTS) begin
          test_sent_rows.push_back(row);
          fill = 0;
          row = '0;
        end
      end
    end
  endfunction

  task automatic wait_egress_quiet(logic [7:0] ports, int cycles, real timeout_ns);
    int quiet;
    realtime limit;
    limit = $realtime + timeout_ns;
    quiet = 0;
    while (quiet < cycles && $realtime < limit) begin
      @(negedge fabric_clock);
      quiet++;
      for (int k = 0; k < PORTS; k++)
        if (ports[k] && eg_valid[k] === 1'b1)
          quiet = 0;
    end
    if (quiet < cycles)
      fail($sformatf("egress still busy %0.0f ns into test mode", timeout_ns));
  endtask

  // test clocking, reset bypass and memories held off
  task automatic test_test_mode();
    int credit_before [PORTS];
    int returned;
    int rows;
    logic [7:0] burst_ports;
    logic [7:0] taking_ports;
    burst_ports = 8'hfb;
    taking_ports = 8'hfa;

    // a status event on port 7, then rows waiting in every queue but port 2's
    agent[7].send(12, 2, 0);
    wait_senders_idle(8'h80, 200.0);
    wait_ns(100.0);
    ring_read(7, ADDR_STATUS);
    ring_wait();
    for (int k = 0; k < PORTS; k++) begin
      agent[k].ready_percent = 0;
      if (burst_ports[k])
        for (int i = 0; i < 3; i++)
          agent[k].send(type_of_channel(1, i + k), MAX_DATA_SLOTS, TAG_FRESH);
    end
    wait_senders_idle('1, 500.0);
    wait_ns(150.0);

    // every domain on scan_clk with the functional clocks stopped
    for (int k = 0; k < PORTS; k++) begin
      for (int c = 0; c < 3; c++)
        agent[k].model.channels[c].bound_suspended = 1;
      agent[k].restart_ledgers();
      credit_before[k] = agent[k].credit[1];
      test_ready[k] = 0;
      test_rows[k] = 0;
    end
    test_egress = 1;
    enter_test_mode();
    for (int n = 0; n <= int'(TOP_NODE); n++)
      ring_read(n, ADDR_ID);
    ring_wait();

    // five rows read before, the rest read in test mode; port 2 sends
    for (int k = 0; k < PORTS; k++)
      test_ready[k] = taking_ports[k];
    for (int i = 0; i < 2; i++)
      agent[2].send(type_of_channel(0, i), MAX_DATA_SLOTS, TAG_FRESH);
    wait_senders_idle(8'h04, 1000.0);
    wait_egress_quiet(taking_ports, 20, 1500.0);
    for (int k = 0; k < PORTS; k++) begin
      if (!taking_ports[k])
        continue;
      returned = agent[k].credit[1] - credit_before[k];
      rows = test_rows[k] - READ_AHEAD_ROWS;
      $display("port %0d: %0d rows in test mode, %0d slots of channel 1 credited", k, test_rows[k], returned);
      if (rows < 2)
        agent[k].error($sformatf("only %0d rows taken in test mode", test_rows[k]));
      if (returned > SLOTS * rows || returned < SLOTS * rows - RESERVE_SLOTS)
        agent[k].error($sformatf("%0d slots credited in test mode for %0d rows read", returned, rows));
    end

    // port reset, taken at the first edge
    @(negedge scan_clk);
    assert_port_reset(5);
    @(posedge scan_clk);
    #1.0;
    if (nbr_credit_restart[5] !== 1'b1)
      agent[5].error("nbr_credit_restart not high after the first scan_clk edge with rst_port_n low");
    scan_edges(3);
    release_port_reset(5);
    scan_edges(40);

    // rows written in test mode, read after it
    rows_of_packets(2, 0);
    test_sent_port = 2;
    leave_test_mode();
    test_ready[2] = 1;
    wait_egress_quiet(8'h04, 40, 1000.0);
    $display("port 2: %0d rows taken after test mode, %0d rows sent in it", test_rows[2], test_sent_rows.size());
    if (test_rows[2] < test_sent_rows.size())
      agent[2].error($sformatf("%0d rows taken after test mode, expected %0d", test_rows[2], test_sent_rows.size()));

    // fabric and ring resets with a row presented on port 0
    enter_test_mode();
    scan_edges(2);
    if (eg_valid[0] !== 1'b1)
      agent[0].error("no row presented before the fabric reset");
    rst_fab_n = 1'b0;
    for (int k = 0; k < PORTS; k++)
      agent[k].fabric_reset_asserted($realtime);
    @(posedge scan_clk);
    #1.0;
    for (int k = 0; k < PORTS; k++)
      if (eg_valid[k] !== 1'b0)
        agent[k].error("eg_valid not low after the first scan_clk edge with rst_fab_n low");
    scan_edges(3);
    rst_fab_n = 1'b1;
    for (int k = 0; k < PORTS; k++)
      agent[k].fabric_reset_released();
    scan_edges(20);
    rst_ring_n = 1'b0;
    ring.model.ring_reset();
    scan_edges(4);
    rst_ring_n = 1'b1;
    scan_edges(4);
    for (int k = 0; k < PORTS; k++)
      ring_read(k, ADDR_STATUS);
    ring_wait();

    // every queue restarted after test mode
    leave_test_mode();
    assert_fabric_reset();
    test_egress = 0;
    wait_ns(MIN_RESET);
    release_fabric_reset();
    reset_ports('1, MIN_RESET);
    wait_ports_ready('1, 1, 1500.0);
    for (int k = 0; k < PORTS; k++)
      traffic(k, 80, 10, 0, 90);
    wait_ns(200.0);
    drain_and_check();
  endtask

  // traffic settings
  function automatic void traffic(int port, int load, int gaps, int invalid, int ready);
    agent[port].sending = 1;
    agent[port].load_percent = load;
    agent[port].gap_percent = gaps;
    agent[port].gap_max = 12;
    agent[port].invalid_percent = invalid;
    agent[port].restart_word_percent = (invalid > 0) ? 2 : 0;
    agent[port].ready_percent = ready;
  endfunction

  function automatic int type_of_channel(int channel, int choice);
    return 1 + 4 * channel + (choice % 3);
  endfunction

  // final packets, drain and end checks
  task automatic drain_and_check();
    realtime limit;
    bit done;
    for (int k = 0; k < PORTS; k++)
      agent[k].sending = 0;
    wait_senders_idle('1, 3000.0);
    wait_ports_ready('1, 0, 2000.0);
    for (int k = 0; k < PORTS; k++) begin
      agent[k].ready_percent = 100;
      agent[k].invalid_percent = 0;
      for (int c = 0; c < 3; c++)
        agent[k].send(type_of_channel(c, k + c), agent[k].random.range(0, MAX_DATA_SLOTS), TAG_NEXT,
                      agent[k].random.range(0, 9));
    end
    wait_senders_idle('1, 2000.0);
    limit = $realtime + 3000.0;
    forever begin
      done = 1;
      for (int k = 0; k < PORTS; k++)
        if (agent[k].model.pending_packets() > 0)
          done = 0;
      if (done || $realtime > limit)
        break;
      @(negedge fclk);
    end
    wait_ns(60.0);
    ring_wait();
    for (int k = 0; k < PORTS; k++)
      agent[k].final_check();
  endtask

  function automatic void report_ports();
    for (int k = 0; k < PORTS; k++) begin
      $display("port %0d: %0d packets delivered, %0d dropped at restarts, %0d rows", k, agent[k].delivered(),
               agent[k].lost(), agent[k].rows_taken);
      $display("port %0d: credit balance at most %0d slots over the read-ahead bound, %0d under the return bound", k,
               agent[k].worst_excess, agent[k].worst_shortfall);
    end
  endfunction

  function automatic void report_coverage(bit required);
    int types[16];
    int positions[8];
    int zero;
    int full;
    int two;
    int split;
    string missing;
    zero = 0;
    full = 0;
    two = 0;
    split = 0;
    for (int t = 0; t < 16; t++)
      types[t] = 0;
    for (int i = 0; i < 8; i++)
      positions[i] = 0;
    for (int k = 0; k < PORTS; k++) begin
      for (int t = 0; t < 16; t++)
        types[t] += agent[k].model.type_count[t];
      for (int i = 0; i < 8; i++)
        positions[i] += agent[k].model.header_position_count[i];
      zero += agent[k].model.zero_length_count;
      full += agent[k].model.full_length_count;
      two += agent[k].model.two_header_words;
      split += agent[k].model.split_header_count;
    end
    missing = "";
    for (int t = 1; t <= 11; t++)
      if (types[t] == 0)
        missing = {missing, $sformatf(" type %0d", t)};
    for (int i = 0; i < 8; i++)
      if (positions[i] == 0)
        missing = {missing, $sformatf(" header in slot %0d", i)};
    if (zero == 0)
      missing = {missing, " length 0"};
    if (full == 0)
      missing = {missing, " length 64"};
    if (two == 0)
      missing = {missing, " two headers in a word"};
    if (split == 0)
      missing = {missing, " header across words"};
    $display({"coverage: types 1-11 %0d..%0d, header slots %0d %0d %0d %0d %0d %0d %0d %0d, ",
              "length 0 %0d, length 64 %0d, two headers %0d, split headers %0d"},
             types[1], types[11], positions[0], positions[1], positions[2], positions[3], positions[4],
             positions[5], positions[6], positions[7], zero, full, two, split);
    if (required && missing != "")
      fail({"coverage missing:", missing});
  endfunction

  // full load on every port
  task automatic test_workload(bit rate_b);
    real period;
    real minimum;
    real rate;
    real payload;
    real lowest;
    real lowest_payload;
    period = rate_b ? PCLK_B_PERIOD : PCLK_A_PERIOD;
    minimum = rate_b ? 127.5 : 255.0;
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 100, 0, 0, 100);
      agent[k].tag_percent = 60;
      agent[k].tags_to_restart = 1;
    end
    // shortest port reset after a restart, under load
    if (rate_b) begin
      wait_ns(50.0);
      reset_ports(8'h01, MIN_RESET);
      agent[0].stale_tags = 0;
      reset_after_restart(0);
      wait_ports_ready(8'h01, 0, 1000.0);
      expect_stale_tags(0);
    end
    wait_ns(rate_b ? 400.0 : 300.0);
    if (rate_b)
      ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
    for (int k = 0; k < PORTS; k++) begin
      agent[k].window_cycles = 0;
      agent[k].window_slots = 0;
      agent[k].window_payload = 0;
      agent[k].window_open = 1;
    end
    wait_ns(rate_b ? 1400.0 : 1500.0);
    for (int k = 0; k < PORTS; k++)
      agent[k].window_open = 0;
    drain_and_check();
    for (int k = 0; k < PORTS; k++) begin
      ring_read(k, ADDR_STATUS);
      ring_read(k, ADDR_MISMATCH_COUNT);
      ring_read(k, ADDR_ORPHAN_COUNT);
    end
    ring_wait();
    lowest = 1.0e9;
    lowest_payload = 1.0e9;
    for (int k = 0; k < PORTS; k++) begin
      rate = agent[k].window_rate(period, 0);
      payload = agent[k].window_rate(period, 1);
      $display("port %0d: %0.3f Gb/s accepted, %0.3f Gb/s payload over %0d cycles", k, rate, payload,
               agent[k].window_cycles);
      if (rate < minimum)
        agent[k].error($sformatf("accepted %0.3f Gb/s, below %0.1f Gb/s", rate, minimum));
      if (rate < lowest)
        lowest = rate;
      if (payload < lowest_payload)
        lowest_payload = payload;
    end
    if (rate_b) begin
      $display("FIGURE rate_b_gbps %0.3f", lowest);
      $display("FIGURE rate_b_payload_gbps %0.3f", lowest_payload);
    end else begin
      $display("FIGURE rate_a_gbps %0.3f", lowest);
      $display("FIGURE rate_a_payload_gbps %0.3f", lowest_payload);
    end
    report_coverage(!rate_b);
  endtask

  // stalled fabric and a filled 16-row region
  task automatic test_backpressure();
    int small_channel [3];
    small_channel = '{0, 2, 1};
    for (int k = 0; k < PORTS; k++)
      traffic(k, 90, 20, 5, 0);
    wait_ns(400.0);
    for (int k = 0; k < PORTS; k++)
      agent[k].ready_percent = 100;
    wait_ns(150.0);
    for (int k = 0; k < PORTS; k++)
      agent[k].ready_percent = 50;
    wait_ns(250.0);

    for (int k = 0; k < 3; k++)
      agent[k].sending = 0;
    ring_write(0, ADDR_REGION0, 8'h00);
    ring_write(1, ADDR_REGION2, 8'h08);
    ring_write(2, ADDR_REGION1, 8'h10);
    ring_wait();
    wait_senders_idle(8'h07, 1000.0);
    reset_ports(8'h07, 20.0);
    wait_ports_ready(8'h07, 1, 1000.0);
    for (int k = 0; k < 3; k++) begin
      agent[k].ready_percent = 0;
      agent[k].invalid_percent = 0;
      agent[k].restart_word_percent = 0;
      for (int i = 0; i < 48; i++) begin
        agent[k].send(type_of_channel(small_channel[k], i), 0, TAG_FRESH, agent[k].random.range(4, 20));
      end
    end
    wait_ns(500.0);
    for (int k = 0; k < 3; k++)
      agent[k].ready_percent = 100;
    wait_ns(150.0);
    for (int k = 0; k < 3; k++)
      agent[k].ready_percent = 60;
    drain_and_check();
  endtask

  // Tags entered in the last cycle before a port reset and in its first cycle
  // are dropped with it, so a response to a tag entered after the restart
  // retires that tag. On a long link both reach the pins after the reset has
  // ended, and neither may count as an overflow.
  task automatic tags_around_reset(int port);
    lrx_ring_request request;
    realtime limit;
    int tag_percent;
    bit tag_on_exit;
    tag_percent = agent[port].tag_percent;
    tag_on_exit = agent[port].tag_on_restart_exit;
    agent[port].tag_percent = 0;
    agent[port].tag_on_restart_exit = 0;
    @(posedge port_clock[port]);
    agent[port].enter_tag(8'h11);
    @(posedge port_clock[port]);
    agent[port].stale_tags = 0;
    assert_port_reset(port);
    agent[port].enter_tag(8'h22);
    wait_ns(MIN_RESET);
    release_port_reset(port);
    wait_ports_ready(8'(1 << port), 0, 1000.0);
    expect_stale_tags(port);

    agent[port].enter_tag(8'h33);
    agent[port].send(4, 0, 8'h33);
    limit = $realtime + 200.0;
    while ((agent[port].script.size() > 0 || agent[port].model.matcher.retired.size() > 0) && $realtime < limit)
      @(negedge fclk);
    if (agent[port].script.size() > 0 || agent[port].model.matcher.retired.size() > 0)
      agent[port].error("tag 33 entered after the restart was not returned on nbr_match_tag within 200 ns");
    request = ring.post(0, port, ADDR_STATUS, 8'h00);
    request.expect_data[2:0] = 3'b000;
    request.expect_mask[2:0] = 3'b111;
    for (int a = ADDR_MISMATCH_COUNT; a <= ADDR_ORPHAN_COUNT; a++) begin
      request = ring.post(0, port, 8'(a), 8'h00);
      request.expect_data = 8'h00;
      request.expect_mask = 8'hff;
    end
    agent[port].tag_percent = tag_percent;
    agent[port].tag_on_restart_exit = tag_on_exit;
  endtask

  // each port reset alone
  task automatic test_port_reset();
    realtime limit;
    realtime asserted;
    longint rows;
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 85, 15, 3, 70);
      agent[k].zero_percent = 5;
      agent[k].full_percent = 30;
      agent[k].tag_on_restart_exit = 1;
      agent[k].tags_to_restart = 1;
    end
    wait_ns(200.0);
    for (int k = 0; k < PORTS; k++) begin
      agent[k].ready_percent = 0;
      limit = $realtime + 300.0;
      while (!(agent[k].active && agent[k].total - agent[k].index > 8 && eg_valid[k] === 1'b1) &&
             $realtime < limit)
        @(negedge fclk);
      agent[k].restart_invalid_percent = (k % 2 == 1) ? 40 : 0;
      $display("port %0d reset with %0d slots of a packet to send and %s", k,
               agent[k].active ? agent[k].total - agent[k].index : 0,
               (eg_valid[k] === 1'b1) ? "a row held on the egress" : "no row on the egress");
      agent[k].stale_tags = 0;
      assert_port_reset(k);
      asserted = $realtime;
      if (k == 0) begin
        wait_ns(30.0);
        ring.model.queue_run = 8'hfe;
        ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
        ring.model.queue_run = 8'hff;
        ring_wait();
        wait_ns(20.0);
      end else begin
        wait_ns(16.5 + 3.0 * k);
      end
      if (k == 0)
        $display("port 0 held in reset for %0.1f ns", $realtime - asserted);
      release_port_reset(k);
      wait_ns(20.0);
      agent[k].ready_percent = 70;
      wait_ports_ready(8'(1 << k), 0, 1000.0);
      if (k > 0)
        expect_stale_tags(k);
      wait_ns(120.0);
    end
    ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
    ring_wait();

    // Port reset while the egress takes the last eight of 24 rows of one
    // channel at full rate. The port drops the credit of the rows read after
    // its reset, and the fabric takes them before the neighbor sees
    // nbr_credit_restart rise.
    agent[1].sending = 0;
    wait_senders_idle(8'h02, 1000.0);
    wait_ns(200.0);
    agent[1].ready_percent = 0;
    for (int i = 0; i < 3; i++)
      agent[1].send(1, 60);
    wait_senders_idle(8'h02, 1000.0);
    wait_ns(100.0);
    rows = agent[1].rows_taken;
    agent[1].ready_percent = 100;
    while (agent[1].rows_taken < rows + 16)
      @(negedge fclk);
    reset_ports(8'h02, MIN_RESET);
    wait_ports_ready(8'h02, 0, 1000.0);
    agent[1].ready_percent = 70;
    agent[1].sending = 1;

    // Shortest port reset after a restart, then tags around a port reset.
    // The first row of each channel after the restart is taken before the
    // next reset, so that the bench can tell the restarts apart.
    reset_ports(8'h01, MIN_RESET);
    agent[0].stale_tags = 0;
    reset_after_restart(0);
    wait_ports_ready(8'h01, 0, 1000.0);
    expect_stale_tags(0);
    limit = $realtime + 300.0;
    while (!(agent[0].fresh_row_seen[0] && agent[0].fresh_row_seen[1] && agent[0].fresh_row_seen[2]) &&
           $realtime < limit)
      @(negedge fclk);
    tags_around_reset(0);
    wait_ns(40.0);
    ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
    drain_and_check();
  endtask

  // fabric reset alone
  task automatic test_fabric_reset();
    lrx_ring_request request;
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 90, 10, 2, 80);
      for (int t = 4; t <= 7; t++)
        agent[k].type_weight[t] = 3;
      agent[k].tag_percent = 70;
      agent[k].tag_limit = 30;
    end
    write_regions(0, SPLIT_A);
    write_regions(1, SPLIT_EVEN);
    ring_wait();
    wait_ns(150.0);
    reset_fabric(200.0);
    request = ring.post(0, int'(TOP_NODE), ADDR_QUEUE_RUN, 8'h00);
    request.expect_mask = 8'h00;
    ring_wait();
    wait_ns(200.0);
    ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
    ring_wait();
    reset_fabric(18.0);
    wait_ns(300.0);

    // Port and fabric resets overlap in three orders while rows are unread
    // and the senders hold less than their initial credit. Ports 0 to 3 see
    // both resets, ports 4 to 7 the fabric reset alone.
    for (int order = 0; order < 3; order++) begin
      for (int k = 0; k < PORTS; k++)
        agent[k].ready_percent = 0;
      wait_ns(100.0);
      for (int k = 0; k < PORTS; k++)
        agent[k].sending = 0;
      wait_senders_idle('1, 1000.0);
      case (order)
        0: begin
          assert_fabric_reset();
          wait_ns(10.0);
          for (int k = 0; k < 4; k++)
            assert_port_reset(k);
          wait_ns(20.0);
          release_fabric_reset();
          for (int k = 0; k < 4; k++) begin
            wait_ns(3.0 + 4.0 * k);
            release_port_reset(k);
          end
        end
        1: begin
          for (int k = 0; k < 4; k++)
            assert_port_reset(k);
          wait_ns(8.0);
          assert_fabric_reset();
          wait_ns(12.0);
          for (int k = 0; k < 4; k++)
            release_port_reset(k);
          wait_ns(9.0);
          release_fabric_reset();
        end
        default: begin
          reset_fabric(20.0);
          for (int k = 0; k < 4; k++) begin
            wait_ns(2.0 + 3.0 * k);
            assert_port_reset(k);
          end
          wait_ns(18.0);
          for (int k = 0; k < 4; k++)
            release_port_reset(k);
        end
      endcase
      for (int k = 0; k < PORTS; k++)
        agent[k].ready_percent = 100;
      wait_ports_ready('1, 1, 1500.0);
      for (int k = 0; k < PORTS; k++)
        agent[k].sending = 1;
      wait_ns(60.0);
    end
    drain_and_check();
  endtask

  // sender holds the initial credit of a split
  function automatic bit credit_of_split(int port, logic [7:0] regions [3]);
    for (int c = 0; c < 3; c++)
      if (agent[port].credit[c] != initial_credit_of(regions[c]))
        return 0;
    return 1;
  endfunction

  // region writes that differ from the registers
  function automatic void update_regions(int port, logic [7:0] regions [3]);
    for (int c = 0; c < 3; c++)
      if (agent[port].model.region_registers[c] != regions[c])
        ring_write(port, ADDR_REGION0 + 8'(c), regions[c]);
  endfunction

  // Port K's reset starts RING_RESET_LEADS[K] ns into a ring reset, which
  // ends 2 ns before port 0's release. A port may take the written split or
  // the reset values, so its credit bound waits until the bench knows which.
  // Ports 1 to 4 use splits one register apart, to keep the ring writes few.
  task automatic regions_across_ring_reset(logic [7:0] ports);
    lrx_ring_request request;
    logic [7:0] written [PORTS][3];
    realtime fall;
    for (int k = 0; k < PORTS; k++)
      if (ports[k])
        update_regions(k, (k == 0) ? SPLIT_D : SPLIT_F);
    ring_wait();
    reset_ports(ports, MIN_RESET);
    wait_ports_ready(ports, 0, 1000.0);
    for (int k = 0; k < PORTS; k++) begin
      written[k] = (k == 0) ? SPLIT_E : SPLIT_G;
      if (ports[k])
        update_regions(k, written[k]);
    end
    wait_ports_ready(ports, 1, 1000.0);
    ring_wait();

    for (int k = 0; k < PORTS; k++)
      for (int c = 0; c < 3; c++)
        if (ports[k])
          agent[k].model.channels[c].bound_suspended = 1;
    @(negedge rclk);
    #4.3;
    rst_ring_n = 1'b0;
    ring.model.ring_reset();
    fall = $realtime;
    for (int k = 0; k < PORTS; k++)
      if (ports[k]) begin
        wait_ns(fall + RING_RESET_LEADS[k] - 0.013 - $realtime);
        assert_port_reset(k);
      end
    wait_ns(fall + RING_RESET_LEADS[0] + 14.0 - $realtime);
    rst_ring_n = 1'b1;
    for (int k = 0; k < PORTS; k++)
      if (ports[k]) begin
        wait_ns(reset_start[k] + MIN_RESET - 0.013 - $realtime);
        release_port_reset(k);
      end
    wait_ports_ready(ports, 0, 1000.0);
    wait_ns(40.0);

    for (int k = 0; k < PORTS; k++) begin
      if (!ports[k])
        continue;
      if (credit_of_split(k, written[k]))
        agent[k].model.region_in_use = written[k];
      else if (credit_of_split(k, SPLIT_RESET))
        agent[k].model.region_in_use = SPLIT_RESET;
      else
        agent[k].error($sformatf("initial credit %0d %0d %0d after a ring reset from %0.0f ns before the port reset, expected %0d %0d %0d or %0d %0d %0d",
                                 agent[k].credit[0], agent[k].credit[1], agent[k].credit[2], RING_RESET_LEADS[k],
                                 initial_credit_of(written[k][0]), initial_credit_of(written[k][1]),
                                 initial_credit_of(written[k][2]), initial_credit_of(SPLIT_RESET[0]),
                                 initial_credit_of(SPLIT_RESET[1]), initial_credit_of(SPLIT_RESET[2])));
    end
    for (int k = 0; k < PORTS; k++)
      if (ports[k]) begin
        request = ring.post(0, k, ADDR_STATUS, 8'h00);
        request.expect_data = 8'h00;
        request.expect_mask = 8'hff;
      end
    ring_wait();
  endtask

  // ring reset alone
  task automatic test_ring_reset();
    write_regions(0, SPLIT_A);
    write_regions(1, SPLIT_B);
    write_regions(2, SPLIT_C);
    write_regions(3, SPLIT_A);
    ring_wait();
    reset_ports(8'h0f, 20.0);
    wait_ports_ready(8'h0f, 1, 1000.0);
    for (int k = 0; k < PORTS; k++)
      traffic(k, 80, 10, 2, 80);
    for (int k = 5; k <= 6; k++) begin
      agent[k].tag_percent = 0;
      for (int t = 4; t <= 7; t++)
        agent[k].type_weight[t] = 0;
    end
    agent[5].send(13, 5, 0);
    agent[6].enter_tag(8'h5a);
    agent[6].send(4, 2, 8'ha5, 4);
    agent[6].send(5, 1, 8'h5a);
    wait_ns(250.0);
    ring_read(5, ADDR_STATUS);
    ring_read(6, ADDR_STATUS);
    ring_read(6, ADDR_MISMATCH_COUNT);
    ring_wait();

    for (int k = 0; k < 6; k++)
      void'(ring.post(0, k, ADDR_REGION0, 8'h00, 0, 1));
    wait_ns(43.0);
    @(negedge rclk);
    #1.3;
    rst_ring_n = 1'b0;
    ring.model.ring_reset();
    wait_ns(30.0);
    rst_ring_n = 1'b1;
    ring_read(3, ADDR_REGION1);
    ring_wait();
    for (int k = 0; k < PORTS; k++)
      for (int c = 0; c < 3; c++)
        ring_read(k, ADDR_REGION0 + 8'(c));
    ring_read(5, ADDR_STATUS);
    ring_read(6, ADDR_STATUS);
    ring_read(6, ADDR_MISMATCH_COUNT);
    ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
    ring_wait();
    wait_ns(100.0);
    reset_ports(8'h01, 20.0);
    wait_ports_ready(8'h01, 0, 1000.0);
    wait_ns(150.0);

    // Port reset on the ports with reset regions, then a fabric reset, both
    // inside a ring reset and with rows unread. The fabric reset falls in the
    // ports' queue restart, and every queue must run again with its full credit.
    for (int k = 0; k < PORTS; k++)
      agent[k].ready_percent = 0;
    wait_ns(100.0);
    for (int k = 0; k < PORTS; k++)
      agent[k].sending = 0;
    wait_senders_idle('1, 1000.0);
    @(negedge rclk);
    #1.3;
    rst_ring_n = 1'b0;
    ring.model.ring_reset();
    wait_ns(30.0);
    reset_ports(8'hf0, MIN_RESET);
    wait_ns(10.0);
    reset_fabric(MIN_RESET);
    wait_ns(10.0);
    rst_ring_n = 1'b1;
    for (int k = 0; k < PORTS; k++)
      agent[k].ready_percent = 80;
    wait_ports_ready('1, 1, 1000.0);
    regions_across_ring_reset(8'h1f);
    for (int k = 0; k < PORTS; k++)
      agent[k].sending = 1;
    wait_ns(100.0);
    drain_and_check();
  endtask

  // matcher cases, one port each
  task automatic test_matcher();
    lrx_ring_request request;
    lrx_ring_request count;
    realtime released;
    int mismatches;
    for (int k = 0; k < PORTS; k++) begin
      agent[k].sending = 0;
      agent[k].tag_percent = 0;
      agent[k].ready_percent = 100;
    end

    // mismatch
    agent[0].enter_tag(8'h11);
    agent[0].enter_tag(8'h22);
    agent[0].send(4, 3, 8'h33, 8);
    agent[0].send(2, 5, 0);
    agent[0].send(5, 0, 8'h11);
    agent[0].send(6, 64, 8'h22);

    // response pair with one tag waiting
    agent[0].enter_tag(8'h55);
    agent[0].send(4, 0, 8'h55, 0, 1);
    agent[0].send(6, 0, 8'h56);

    // orphans
    agent[1].send(4, 0, 8'h44);
    agent[1].send(7, 2, 8'h45);
    agent[1].send(5, 0, 8'h46);

    // tag overflow
    for (int i = 0; i <= MATCH_ENTRIES; i++)
      agent[2].enter_tag(8'(8'h80 + i));
    for (int i = 0; i <= MATCH_ENTRIES; i++) begin
      agent[2].send(4 + i % 4, i % 2, 8'h80 + i, (i == 0) ? 8 * 40 : 0);
    end

    // bad types and lengths
    agent[4].send(12, 3, 0);
    agent[4].send(15, 0, 0);
    agent[4].send(2, 65, 0);
    agent[4].send(9, 127, 0);
    agent[4].send(13, 100, 0, 3);

    // counters saturate
    agent[5].enter_tag(8'h77);
    for (int i = 0; i < 260; i++) begin
      agent[5].send(4 + i % 4, 0, 8'h78, (i == 0) ? 8 : 0);
      agent[6].send(5, 0, 8'h10);
    end

    // ordinary responses beside them
    traffic(7, 70, 10, 0, 100);

    // response pairs and same-cycle tags
    for (int i = 0; i < 16; i++) begin
      agent[3].enter_tag(8'(8'h40 + i));
      agent[3].send(4 + i % 4, 0, 8'h40 + i, 1 + i % 5, 1);
      agent[3].send(7 - i % 4, 0, TAG_FRESH);
      agent[3].send(1 + i % 3, i, 0, i % 8);
      agent[3].send(5, i % 3, TAG_FRESH, 2, 1);
      wait_senders_idle(8'h08, 300.0);
    end

    wait_senders_idle('1, 2000.0);
    agent[7].sending = 0;
    wait_ns(200.0);
    for (int k = 0; k < PORTS; k++) begin
      ring_read(k, ADDR_STATUS);
      ring_read(k, ADDR_MISMATCH_COUNT);
      ring_read(k, ADDR_ORPHAN_COUNT);
    end
    ring_wait();
    ring_write(0, ADDR_STATUS, 8'h01);
    ring_read(0, ADDR_STATUS);
    ring_write(2, ADDR_STATUS, 8'h04);
    ring_read(2, ADDR_STATUS);
    ring_write(4, ADDR_STATUS, 8'hff);
    ring_read(4, ADDR_STATUS);
    ring_write(5, ADDR_MISMATCH_COUNT, 8'h00);
    ring_read(5, ADDR_MISMATCH_COUNT);
    ring_read(6, ADDR_ORPHAN_COUNT);
    ring_write(0, ADDR_STATUS, 8'hff);
    ring_read(0, ADDR_STATUS);
    ring_wait();

    // An orphan waiting out the status hold-off behind a bad type must still
    // reach STATUS when a port reset comes before it is sent. Port 5 is reset
    // with it, and port 0's orphan count then holds 2.
    mismatches = agent[5].model.matcher.mismatch_count;
    @(posedge port_clock[0]);
    #0.1;
    agent[0].send(13, 0, 0, 0, 1);
    @(posedge port_clock[0]);
    #0.1;
    agent[0].invalid_percent = 100;
    repeat (2) @(posedge port_clock[0]);
    #0.1;
    agent[0].invalid_percent = 0;
    agent[0].send(4, 0, 8'h5a, 0, 1);
    repeat (7) @(posedge port_clock[0]);
    #0.1;
    reset_ports(8'h21, MIN_RESET);
    released = $realtime;
    wait_ports_ready(8'h21, 1, 1000.0);

    // A count read soon after a port reset may still be on its way down.
    count = ring.post(0, 5, ADDR_MISMATCH_COUNT, 8'h00);
    count.expect_mask = 8'h00;
    ring_read(5, ADDR_STATUS);
    request = ring.post(0, 0, ADDR_STATUS, 8'h00);
    request.expect_data = 8'h0a;
    request.expect_mask = 8'hff;
    ring_wait();
    $display("port 5: MISMATCH_COUNT read %02h soon after its reset, %02h before it", count.result, mismatches);
    if (count.finished && !count.dropped && count.result > 8'(mismatches))
      agent[5].error($sformatf("MISMATCH_COUNT read %02h after the port reset, above its %02h before it", count.result,
                               mismatches));
    while ($realtime < released + 256.0 * PCLK_A_PERIOD)
      @(negedge rclk);
    ring_read(5, ADDR_MISMATCH_COUNT);
    ring_read(0, ADDR_ORPHAN_COUNT);
    ring_wait();
    drain_and_check();
  endtask

  // one region write that turns the port's invalid registers into a valid
  // configuration with a region size other than the one in use
  function automatic void completing_write(int port, output int channel, output logic [7:0] value);
    logic [7:0] regions [3];
    for (int c = 0; c < 3; c++)
      for (int v = 0; v < 32; v++) begin
        regions = agent[port].model.region_registers;
        regions[c] = 8'(v);
        if (region_config_valid(regions[0], regions[1], regions[2]) &&
            region_rows(regions[c]) != region_rows(agent[port].model.region_in_use[c])) begin
          channel = c;
          value = 8'(v);
          return;
        end
      end
    fail($sformatf("port %0d: no single region write gives a new valid configuration", port));
    channel = 0;
    value = agent[port].model.region_registers[0];
  endfunction

  // a port reset of every port with invalid registers, and STATUS bit 5 read
  // and cleared
  task automatic invalid_round();
    ring_wait();
    for (int k = 0; k < PORTS; k++)
      agent[k].sending = 0;
    wait_senders_idle('1, 1000.0);
    reset_ports('1, 20.0);
    wait_ports_ready('1, 1, 1000.0);
    for (int k = 0; k < PORTS; k++)
      agent[k].sending = 1;
    wait_ns(100.0);
    for (int k = 0; k < PORTS; k++)
      ring_read(k, ADDR_STATUS);
    for (int k = 0; k < PORTS; k++)
      ring_write(k, ADDR_STATUS, 8'h20);
    for (int k = 0; k < PORTS; k++)
      ring_read(k, ADDR_STATUS);
    ring_wait();
  endtask

  // region splits and invalid ones
  task automatic test_regions();
    lrx_ring_request request [PORTS];
    int channel;
    logic [7:0] value;
    logic [PORTS-1:0] released;
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 90, 10, 0, 70);
      agent[k].zero_percent = 5;
      agent[k].full_percent = 60;
    end
    for (int k = 0; k < 4; k++)
      write_regions(k, SPLIT_EVEN);
    write_regions(4, SPLIT_A);
    write_regions(5, SPLIT_B);
    write_regions(6, SPLIT_C);
    write_regions(7, SPLIT_A);
    for (int c = 0; c < 3; c++) begin
      ring_read(0, ADDR_REGION0 + 8'(c));
      ring_read(4, ADDR_REGION0 + 8'(c));
    end
    ring_wait();

    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < PORTS; k++)
        agent[k].sending = 0;
      wait_senders_idle('1, 1000.0);
      reset_ports('1, 20.0);
      wait_ports_ready('1, 1, 1000.0);
      for (int k = 0; k < PORTS; k++)
        agent[k].sending = 1;
      if (round == 0) begin
        write_regions(0, SPLIT_A);
        write_regions(1, SPLIT_B);
        write_regions(2, SPLIT_C);
        write_regions(3, SPLIT_A);
        for (int k = 4; k < PORTS; k++)
          write_regions(k, SPLIT_EVEN);
        ring_wait();
      end
      wait_ns(400.0);
    end

    ring_write(0, ADDR_REGION0, 8'h03);
    ring_write(1, ADDR_REGION1, 8'h05);
    ring_write(2, ADDR_REGION2, 8'h11);
    ring_write(3, ADDR_REGION0, 8'h1a);
    for (int k = 4; k < PORTS; k++)
      ring_write(k, ADDR_REGION1, 8'h00);
    invalid_round();
    for (int k = 0; k < PORTS; k++)
      write_regions(k, SPLIT_FAULTY[k % 4]);
    invalid_round();

    // Complete a valid configuration with one region write while the port
    // is in reset, and release the reset 1 ns after the write has passed the
    // port's node. The new configuration must be taken at that reset.
    for (int k = 0; k < PORTS; k++)
      agent[k].sending = 0;
    wait_senders_idle('1, 1000.0);
    for (int k = 0; k < PORTS; k++) begin
      completing_write(k, channel, value);
      assert_port_reset(k);
      request[k] = ring.post(1, k, ADDR_REGION0 + 8'(channel), value);
    end
    // node k takes the data byte on the rclk edge after ring cycle sent + 3 + k
    released = '0;
    while (released != '1) begin
      @(posedge rclk);
      for (int k = 0; k < PORTS; k++)
        if (!released[k] && request[k].sent_cycle > 0 && ring.cycle == request[k].sent_cycle + 3 + k) begin
          wait_ns(1.0);
          release_port_reset(k);
          released[k] = 1'b1;
        end
    end
    wait_ports_ready('1, 1, 1000.0);
    drain_and_check();
  endtask

  // pad slots of a row, following packets across the rows of one channel
  function automatic int row_pad(logic [255:0] row, inout int remaining);
    logic [31:0] slot;
    for (int i = 0; i < SLOTS; i++) begin
      slot = row[SLOT_BITS*i +: SLOT_BITS];
      if (remaining == 0) begin
        if (slot_type(slot) == 4'd0)
          return SLOTS - i;
        remaining = packet_slots_of(slot);
      end
      remaining--;
    end
    return 0;
  endfunction

  // Cycle 3 puts two flushed rows and a full row into the write buffer, and
  // channel 2 then holds an ended packet that may be flushed only once the
  // buffer has emptied. Rows are checked for their channel and pad.
  task automatic three_rows_then_waiting_flush();
    string expected [3];
    string found [3];
    int remaining [3];
    int channel;
    int left;
    realtime limit;
    expected = '{"0 7 0", "4", "0 7"};
    agent[0].ready_percent = 0;
    agent[0].logging_rows = 1;

    // cycles 1 to 4 at the packers, then idle
    agent[0].send(1, 0, TAG_NEXT, 0, 1);
    agent[0].send(1, 1);
    agent[0].send(4, 0, TAG_FRESH);
    agent[0].send(8, 0);
    agent[0].send(8, 1);
    agent[0].send(1, 0, TAG_NEXT, 0, 1);
    agent[0].send(1, 0);
    wait_senders_idle(8'h01, 100.0);
    wait_ns(20.0);

    agent[0].ready_percent = 100;
    limit = $realtime + 100.0;
    while (agent[0].logged_rows.size() < 6 && $realtime < limit)
      @(negedge fclk);
    wait_ns(20.0);
    agent[0].logging_rows = 0;
    for (int c = 0; c < 3; c++) begin
      remaining[c] = 0;
      found[c] = "";
    end
    foreach (agent[0].logged_rows[i]) begin
      channel = agent[0].logged_channels[i];
      left = remaining[channel];
      found[channel] = {found[channel], (found[channel] == "") ? "" : " ",
                        $sformatf("%0d", row_pad(agent[0].logged_rows[i], left))};
      remaining[channel] = left;
    end
    for (int c = 0; c < 3; c++)
      if (found[c] != expected[c])
        agent[0].error($sformatf("channel %0d: rows with %s pad slots after three rows in one cycle, expected %s", c,
                                 (found[c] == "") ? "no" : found[c], expected[c]));
  endtask

  // flushes
  task automatic test_flush();
    int end_slot;
    int length;
    int channel;
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] second_tags [PORTS][MATCH_ENTRIES];
    int entry;
    bit single;
    string missing;
    three_rows_then_waiting_flush();
    for (int k = 0; k < PORTS; k++) begin
      agent[k].sending = 0;
      agent[k].ready_percent = 100;
      agent[k].flush_deadline = 150.0;
      for (int i = 0; i < 16; i++) begin
        channel = agent[k].random.range(0, 2);
        agent[k].send(type_of_channel(channel, i), agent[k].random.range(0, MAX_DATA_SLOTS), TAG_FRESH,
                   agent[k].random.range(24, 40));
      end
    end
    wait_senders_idle('1, 2000.0);
    wait_ns(200.0);

    // new packet one word after a packet end
    for (int k = 0; k < PORTS; k++) begin
      agent[k].flush_deadline = 0;
      end_slot = k;
      for (int i = 0; i < 16; i++) begin
        channel = (i + k) % 3;
        if (i % 3 == 0) begin
          agent[k].send(type_of_channel(channel, i + 1), agent[k].random.range(0, 20), TAG_FRESH, 1);
        end
        length = ((end_slot + 1 - HEADER_SLOTS) % 8 + 8) % 8;
        length += 8 * agent[k].random.range(0, (MAX_DATA_SLOTS - length) / 8);
        agent[k].send(type_of_channel(channel, i), length, TAG_FRESH, 2, 1);
        agent[k].send(type_of_channel(channel, i + 2), agent[k].random.range(0, MAX_DATA_SLOTS), TAG_FRESH,
                   (SLOTS - 1 - end_slot) + 8 * (i / 8) + i % 8);
      end
    end
    wait_senders_idle('1, 2000.0);

    // Two responses retire in one word, the second compared with every table
    // entry in turn. Each entry sees one tag in the first sweep and its
    // complement in the second. After each half table a single response
    // moves the pairs to the entries of the other parity.
    for (int k = 0; k < PORTS; k++)
      for (int e = 0; e < MATCH_ENTRIES; e++)
        second_tags[k][e] = 8'(agent[k].random.next());
    entry = 0;
    for (int sweep = 0; sweep < 2; sweep++)
      for (int step = 0; step < MATCH_ENTRIES + 2; step++) begin
        single = step % (MATCH_ENTRIES / 2 + 1) == MATCH_ENTRIES / 2;
        for (int k = 0; k < PORTS; k++) begin
          first = 8'(agent[k].random.next());
          agent[k].enter_tag(first);
          agent[k].send(4 + step % 4, 0, first, SLOTS, 1);
          if (!single) begin
            second = second_tags[k][(entry + 1) % MATCH_ENTRIES] ^ {8{sweep[0]}};
            agent[k].enter_tag(second);
            agent[k].send(4 + (step + 1) % 4, agent[k].random.range(0, 8), second);
          end
        end
        entry += single ? 1 : 2;
        wait_senders_idle('1, 300.0);
      end

    // reserved types with the header in every slot
    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < SLOTS; i++) begin
        agent[k].send(8 + i % 4, 4, TAG_FRESH, 1, 1);
        agent[k].send(12 + (i + k) % 4, agent[k].random.range(0, 20), 0, i);
      end
    wait_senders_idle('1, 2000.0);

    // short packets with gaps
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 60, 50, 0, 100);
      agent[k].length_max = 12;
      agent[k].zero_percent = 20;
      agent[k].full_percent = 2;
      for (int t = 12; t < 16; t++)
        agent[k].type_weight[t] = 1;
    end
    wait_ns(300.0);
    drain_and_check();

    for (int k = 0; k < PORTS; k++) begin
      missing = "";
      for (int i = 0; i < SLOTS; i++)
        if (agent[k].model.reserved_position_count[i] == 0)
          missing = {missing, $sformatf(" %0d", i)};
      if (missing != "")
        agent[k].error({"no reserved type sent in slot", missing});
      if (agent[k].model.pair_count < 2 * MATCH_ENTRIES)
        agent[k].error($sformatf("only %0d words retired two tags, expected %0d", agent[k].model.pair_count,
                                 2 * MATCH_ENTRIES));
    end

    // bad type flag on every port
    for (int k = 0; k < PORTS; k++)
      ring_read(k, ADDR_STATUS);
    ring_wait();
  endtask

  // rate switches
  task automatic test_rate_switch();
    for (int k = 0; k < PORTS; k++)
      traffic(k, 90, 10, 2, 90);
    wait_ns(250.0);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < PORTS; k++) begin
        assert_port_reset(k);
        wait_ns(1.1);
      end
      wait_ns(5.0);
      for (int k = 0; k < PORTS; k++) begin
        phy_rate_b[k] = ~phy_rate_b[k];
        wait_ns(1.1);
      end
      wait_ns(45.0);
      for (int k = 0; k < PORTS; k++) begin
        release_port_reset(k);
        wait_ns(1.1);
      end
      wait_ports_ready('1, 0, 1500.0);
      wait_ns(300.0);
    end
    drain_and_check();
  endtask

  // ring registers and frames
  task automatic test_ring();
    for (int k = 0; k < PORTS; k++)
      traffic(k, 40, 30, 5, 80);
    ring.gap_percent = 25;
    for (int n = 0; n <= int'(TOP_NODE); n++)
      ring_read(n, ADDR_ID);
    for (int a = 1; a < 8; a++) begin
      ring_read(0, 8'(a));
      ring_read(7, 8'(a));
    end
    ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
    ring_read(int'(TOP_NODE), 8'h02);
    ring_read(3, 8'h80);
    ring_read(3, 8'hff);
    ring_read(int'(TOP_NODE), 8'hff);
    ring_wait();

    ring.gap_percent = 0;
    for (int k = 0; k < PORTS; k++) begin
      ring_write(k, ADDR_REGION0 + 8'(k % 3), 8'h15 ^ 8'(k));
      ring_read(k, ADDR_REGION0 + 8'(k % 3));
    end
    ring_write(3, ADDR_ID, 8'h55);
    ring_read(3, ADDR_ID);
    ring_write(4, ADDR_MISMATCH_COUNT, 8'h12);
    ring_read(4, ADDR_MISMATCH_COUNT);
    ring_write(4, ADDR_ORPHAN_COUNT, 8'h13);
    ring_read(4, ADDR_ORPHAN_COUNT);
    ring_write(int'(TOP_NODE), ADDR_ID, 8'h00);
    ring_read(int'(TOP_NODE), ADDR_ID);
    ring_write(int'(TOP_NODE), ADDR_QUEUE_RUN, 8'h00);
    ring_read(int'(TOP_NODE), ADDR_QUEUE_RUN);
    ring_write(5, 8'h07, 8'haa);
    ring_read(5, 8'h07);
    ring_write(int'(TOP_NODE), 8'h05, 8'h33);
    ring_read(int'(TOP_NODE), 8'h05);
    ring_write(1, ADDR_STATUS, 8'hff);
    ring_read(1, ADDR_STATUS);
    ring_wait();

    ring.gap_percent = 10;
    for (int n = 9; n < 16; n++) begin
      ring_read(n, 8'(n));
      ring_write(n, ADDR_REGION0, 8'h1c);
    end
    void'(ring.post(1, 2, ADDR_REGION0, 8'h1f, 1));
    void'(ring.post(0, 6, ADDR_REGION1, 8'h5c, 1));
    ring_read(2, ADDR_REGION0);
    for (int k = 0; k < PORTS; k++)
      ring_write(k, ADDR_REGION0 + 8'(k % 3), (k % 3 == 0) ? {3'b000, REGION0_RESET} :
                                              (k % 3 == 1) ? {3'b000, REGION1_RESET} : {3'b000, REGION2_RESET});
    for (int k = 0; k < PORTS; k++)
      ring_read(k, ADDR_REGION0 + 8'(k % 3));
    ring_wait();
    wait_ns(100.0);
    drain_and_check();
  endtask

  initial begin
    realtime start;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_port=%d", trace_port));
    ring = new(seed);
    for (int k = 0; k < PORTS; k++) begin
      agent[k] = new(k, seed);
      agent[k].egress_credit = 1;
      if (test == "port_reset" || test == "workload")
        agent[k].set_link(LINK_OUT_A, LINK_IN_A);
      if (test == "rate_b")
        agent[k].set_link(LINK_OUT_B, LINK_IN_B);
      ring.model.ports[k] = agent[k].model;
      agent[k].trace = (k == trace_port);
    end

    // power-on reset
    wait_ns(POWER_ON_RESET);
    rst_fab_n = 1'b1;
    rst_port_n = '1;
    rst_ring_n = 1'b1;
    for (int k = 0; k < PORTS; k++)
      agent[k].fabric_reset_released();
    wait_ports_ready('1, 1, 1500.0);
    start = $realtime;

    case (test)
      "workload": test_workload(0);
      "rate_b": test_workload(1);
      "backpressure": test_backpressure();
      "port_reset": test_port_reset();
      "fabric_reset": test_fabric_reset();
      "ring_reset": test_ring_reset();
      "matcher": test_matcher();
      "regions": test_regions();
      "flush": test_flush();
      "rate_switch": test_rate_switch();
      "ring": test_ring();
      "test_mode": test_test_mode();
      default: fail({"unknown test ", test});
    endcase

    report_ports();
    $display("test %s: %0.0f ns after reset, %0d ring frames checked", test, $realtime - start, ring.frames_checked);
    end_run();
  end

endmodule
