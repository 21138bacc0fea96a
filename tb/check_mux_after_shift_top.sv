`timescale 1ns/1ps

`include "mux_after_shift_nets.svh"

module check_mux_after_shift_top;

  localparam int PORTS = 8;
  localparam int CHAINS = 8;

  logic              scan_clk = 1'b0;
  logic [PORTS-1:0]  pclk_a = '0;
  logic [PORTS-1:0]  pclk_b = '0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [PORTS-1:0]  rst_port_n = '1;
  logic [PORTS-1:0]  rate_b = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic              clocks_on = 1'b0;
  logic              judge = 1'b0;
  logic              reporting = 1'b0;
  realtime           last_change = -1.0e6;
  realtime           window = 0.0;
  realtime           hold = 40.0;
  realtime           released_at = 0.0;
  realtime           run = 200.0;
  int                seed = 1;
  int                shifts = 0;

  wire  [PORTS-1:0]  mux_out = {`MUX_OUT_7, `MUX_OUT_6, `MUX_OUT_5, `MUX_OUT_4,
                                `MUX_OUT_3, `MUX_OUT_2, `MUX_OUT_1, `MUX_OUT_0};
  wire  [PORTS-1:0]  gate_a = {`GATE_A_7, `GATE_A_6, `GATE_A_5, `GATE_A_4,
                               `GATE_A_3, `GATE_A_2, `GATE_A_1, `GATE_A_0};
  wire  [PORTS-1:0]  gate_b = {`GATE_B_7, `GATE_B_6, `GATE_B_5, `GATE_B_4,
                               `GATE_B_3, `GATE_B_2, `GATE_B_1, `GATE_B_0};
  wire  [PORTS-1:0]  qw_clk = {dut.u_port7.qw_clk, dut.u_port6.qw_clk, dut.u_port5.qw_clk, dut.u_port4.qw_clk,
                               dut.u_port3.qw_clk, dut.u_port2.qw_clk, dut.u_port1.qw_clk, dut.u_port0.qw_clk};

  // every port's clocks stay low through test mode and start as it ends, pclk_b at
  // its own phase offset
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    int      misses = 0;
    realtime miss_at = 0.0;
    realtime settled_at = 0.0;
    wire     selected = rate_b[port] ? pclk_b[port] : pclk_a[port];

    initial begin
      wait (clocks_on);
      forever #0.5 pclk_a[port] = !pclk_a[port];
    end
    initial begin
      wait (clocks_on);
      #((17 + 281 * port) / 1000.0);
      forever #1.03 pclk_b[port] = !pclk_b[port];
    end

    check_pulses #("port_clk", port) u_port_clk (mux_out[port], judge, rate_b[port], last_change, window);
    check_pulses #("qw_clk", port) u_qw_clk (qw_clk[port], judge, rate_b[port], last_change, window);
    check_overlap #(port) u_overlap (gate_a[port], gate_b[port], judge);
    check_pulses #("port_clk_in_reset", port) u_reset_port_clk (mux_out[port], !rst_port_n[port] && clocks_on,
                                                                rate_b[port], last_change, window);

    // outputs against the selected pin, as on the partition
    always @(pclk_a[port] or pclk_b[port] or qw_clk[port] or mux_out[port]) begin
      if (clocks_on) begin
        #0.01;
        if (qw_clk[port] !== selected || mux_out[port] !== selected) begin
          if (!judge) begin
            settled_at = $realtime;
          end else begin
            if (misses == 0) begin
              miss_at = $realtime;
            end
            misses++;
          end
        end
      end
    end

    always @(posedge reporting) begin
      u_port_clk.report();
      u_qw_clk.report();
      u_overlap.report();
      u_reset_port_clk.report();
      $display("CHECK FOLLOW %0d %0d %0.3f %0.3f", port, misses, miss_at, released_at - settled_at);
    end
  end

  alewife_lrx dut (
    .fclk               (1'b0),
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
    .rclk               (1'b0),
    .scan_clk           (scan_clk),
    .rst_fab_n          (1'b1),
    .rst_port_n         (rst_port_n),
    .rst_ring_n         (1'b1),
    .phy_rate_b         (rate_b),
    .pcs_rx_data        ('0),
    .pcs_rx_valid       (8'h00),
    .pcs_rx_restart     (8'h00),
    .nbr_tag_valid      (8'h00),
    .nbr_tag            ('0),
    .nbr_match_valid    (),
    .nbr_match_tag      (),
    .nbr_credit_slots   (),
    .nbr_credit_restart (),
    .eg_valid           (),
    .eg_ready           (8'hff),
    .eg_data            (),
    .eg_channel         (),
    .eg_restart         (),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       (8'h00),
    .ring_out_valid     (),
    .ring_out_first     (),
    .ring_out_data      (),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           ()
  );

  // alternate ports take rate b, swapped on even seeds so that every port runs at both
  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) begin
      $display("CHECK ERROR +shifts is needed");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rate_b = seed % 2 ? 8'b1010_1010 : 8'b0101_0101;

    // random data through every chain
    repeat (shifts) begin
      scan_in = $urandom;
      #2 scan_clk = 1'b1;
      #2 scan_clk = 1'b0;
    end
    `REPORT_STATES

    // out of test mode with every clock low, then a port reset on both running clocks
    #2 scan_en = 1'b0;
    #2 test_mode = 1'b0;
    rst_port_n = '0;
    #2 clocks_on = 1'b1;
    #(2.06 + hold);
    rst_port_n = '1;
    released_at = $realtime;
    judge = 1'b1;
    $display("CHECK JUDGE %0.3f", $realtime);
    #(run);
    judge = 1'b0;

    reporting = 1'b1;
    #1;
    $display("CHECK DONE %0.3f", $realtime);
    $finish;
  end

endmodule
