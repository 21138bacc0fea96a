`timescale 1ns/1ps

`include "rate_switch_nets.svh"

module check_rate_switch_top;

  localparam int PORTS = 8;

  logic [PORTS-1:0] pclk_a = '0;
  logic [PORTS-1:0] pclk_b = '0;
  logic [PORTS-1:0] rate_b = '0;
  logic [PORTS-1:0] rst_port_n = '0;
  logic [PORTS-1:0] restart_word = '0;
  logic [PORTS-1:0] finished = '0;
  logic             fclk = 1'b0;
  logic             rclk = 1'b0;
  logic             rst_fab_n = 1'b0;
  logic             rst_ring_n = 1'b0;
  logic             judge = 1'b0;
  realtime          last_change[PORTS];
  realtime          window = 100.0;
  int               switches = 50;
  int               to_b[PORTS];
  int               to_a[PORTS];
  int               offsets[PORTS];

  wire  [PORTS-1:0] nbr_credit_restart;

  initial begin
    #0.21;
    forever #0.4706 fclk = !fclk;
  end
  initial begin
    #1.7;
    forever #5.0 rclk = !rclk;
  end

  // each port's PHY clocks at its own phase offset, its neighbor and its switch sequence
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    initial forever #0.5 pclk_a[port] = !pclk_a[port];
    initial begin
      int offset;
      offset = 17 + 281 * port;
      void'($value$plusargs($sformatf("offset%0d=%%d", port), offset));
      offsets[port] = offset;
      #(offset / 1000.0);
      forever #1.0 pclk_b[port] = !pclk_b[port];
    end

    always @(posedge (rate_b[port] ? pclk_b[port] : pclk_a[port])) begin
      #0.1;
      restart_word[port] = nbr_credit_restart[port] !== 1'b0;
    end

    initial begin
      last_change[port] = -1.0e6;
      to_b[port] = 0;
      to_a[port] = 0;
      void'($urandom(port + 1));
      #(200.0 + $urandom_range(0, 999) / 1000.0);
      for (int change = 0; change < 2 * switches; change++) begin
        rst_port_n[port] = 1'b0;
        #(10.0 + $urandom_range(0, 20000) / 1000.0);
        rate_b[port] = !rate_b[port];
        last_change[port] = $realtime;
        if (rate_b[port]) begin
          to_b[port]++;
        end else begin
          to_a[port]++;
        end
        #(40.0 + $urandom_range(0, 20000) / 1000.0);
        rst_port_n[port] = 1'b1;
        #(150.0 + $urandom_range(0, 100000) / 1000.0);
      end
      finished[port] = 1'b1;
    end
  end

  alewife_lrx dut (
    .fclk               (fclk),
    .pclk_a0            (pclk_a[0]),
    .pclk_a1            (pclk_a[1]),
    .pclk_a2            (pclk_a[2]),
    .pclk_a3            (pclk_a[3]),
    .pclk_a4            (pclk_a[4]),
    .pclk_a5            (pclk_a[5]),
    .pclk_a6            (pclk_a[6]),
    .pclk_a7            (pclk_a[7]),
    .pclk_b0            (pclk_b[0]),
    .pclk_b1            (pclk_b[1]),
    .pclk_b2            (pclk_b[2]),
    .pclk_b3            (pclk_b[3]),
    .pclk_b4            (pclk_b[4]),
    .pclk_b5            (pclk_b[5]),
    .pclk_b6            (pclk_b[6]),
    .pclk_b7            (pclk_b[7]),
    .rclk               (rclk),
    .scan_clk           (1'b0),
    .rst_fab_n          (rst_fab_n),
    .rst_port_n         (rst_port_n),
    .rst_ring_n         (rst_ring_n),
    .phy_rate_b         (rate_b),
    .pcs_rx_data        ('0),
    .pcs_rx_valid       (restart_word),
    .pcs_rx_restart     (restart_word),
    .nbr_tag_valid      ('0),
    .nbr_tag            ('0),
    .nbr_match_valid    (),
    .nbr_match_tag      (),
    .nbr_credit_slots   (),
    .nbr_credit_restart (nbr_credit_restart),
    .eg_valid           (),
    .eg_ready           ('1),
    .eg_data            (),
    .eg_channel         (),
    .eg_restart         (),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_valid     (),
    .ring_out_first     (),
    .ring_out_data      (),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'h00),
    .scan_out           ()
  );

  // each partition's mux output, its forwarded clock at the partition pin, and its gates
  check_pulses #("port_clk", 0) u_port_clk0 (`MUX_OUT_0, judge, rate_b[0], last_change[0], window);
  check_pulses #("port_clk", 1) u_port_clk1 (`MUX_OUT_1, judge, rate_b[1], last_change[1], window);
  check_pulses #("port_clk", 2) u_port_clk2 (`MUX_OUT_2, judge, rate_b[2], last_change[2], window);
  check_pulses #("port_clk", 3) u_port_clk3 (`MUX_OUT_3, judge, rate_b[3], last_change[3], window);
  check_pulses #("port_clk", 4) u_port_clk4 (`MUX_OUT_4, judge, rate_b[4], last_change[4], window);
  check_pulses #("port_clk", 5) u_port_clk5 (`MUX_OUT_5, judge, rate_b[5], last_change[5], window);
  check_pulses #("port_clk", 6) u_port_clk6 (`MUX_OUT_6, judge, rate_b[6], last_change[6], window);
  check_pulses #("port_clk", 7) u_port_clk7 (`MUX_OUT_7, judge, rate_b[7], last_change[7], window);
  check_pulses #("qw_clk", 0) u_qw_clk0 (dut.u_port0.qw_clk, judge, rate_b[0], last_change[0], window);
  check_pulses #("qw_clk", 1) u_qw_clk1 (dut.u_port1.qw_clk, judge, rate_b[1], last_change[1], window);
  check_pulses #("qw_clk", 2) u_qw_clk2 (dut.u_port2.qw_clk, judge, rate_b[2], last_change[2], window);
  check_pulses #("qw_clk", 3) u_qw_clk3 (dut.u_port3.qw_clk, judge, rate_b[3], last_change[3], window);
  check_pulses #("qw_clk", 4) u_qw_clk4 (dut.u_port4.qw_clk, judge, rate_b[4], last_change[4], window);
  check_pulses #("qw_clk", 5) u_qw_clk5 (dut.u_port5.qw_clk, judge, rate_b[5], last_change[5], window);
  check_pulses #("qw_clk", 6) u_qw_clk6 (dut.u_port6.qw_clk, judge, rate_b[6], last_change[6], window);
  check_pulses #("qw_clk", 7) u_qw_clk7 (dut.u_port7.qw_clk, judge, rate_b[7], last_change[7], window);
  check_overlap #(0) u_overlap0 (`GATE_A_0, `GATE_B_0, judge);
  check_overlap #(1) u_overlap1 (`GATE_A_1, `GATE_B_1, judge);
  check_overlap #(2) u_overlap2 (`GATE_A_2, `GATE_B_2, judge);
  check_overlap #(3) u_overlap3 (`GATE_A_3, `GATE_B_3, judge);
  check_overlap #(4) u_overlap4 (`GATE_A_4, `GATE_B_4, judge);
  check_overlap #(5) u_overlap5 (`GATE_A_5, `GATE_B_5, judge);
  check_overlap #(6) u_overlap6 (`GATE_A_6, `GATE_B_6, judge);
  check_overlap #(7) u_overlap7 (`GATE_A_7, `GATE_B_7, judge);

  initial begin
    void'($value$plusargs("switches=%d", switches));
    #60 rst_ring_n = 1'b1;
    #10 rst_fab_n = 1'b1;
    #130 judge = 1'b1;
    $display("CHECK JUDGE %0.3f", $realtime);
    wait (finished === '1);
    u_port_clk0.report();
    u_port_clk1.report();
    u_port_clk2.report();
    u_port_clk3.report();
    u_port_clk4.report();
    u_port_clk5.report();
    u_port_clk6.report();
    u_port_clk7.report();
    u_qw_clk0.report();
    u_qw_clk1.report();
    u_qw_clk2.report();
    u_qw_clk3.report();
    u_qw_clk4.report();
    u_qw_clk5.report();
    u_qw_clk6.report();
    u_qw_clk7.report();
    u_overlap0.report();
    u_overlap1.report();
    u_overlap2.report();
    u_overlap3.report();
    u_overlap4.report();
    u_overlap5.report();
    u_overlap6.report();
    u_overlap7.report();
    for (int port = 0; port < PORTS; port++) begin
      $display("CHECK SWITCHES %0d %0d %0d %0d", port, to_b[port], to_a[port], offsets[port]);
    end
    $display("CHECK DONE %0.3f", $realtime);
    $finish;
  end

endmodule
