module lrx_queue_write_stage (
  input  logic             qw_clk,
  input  logic             test_mode,
  input  logic             scan_en,

  // partition side
  input  logic             q_wen,
  input  logic [6:0]       q_waddr,
  input  logic [255:0]     q_wdata,
  input  logic [2:0][7:0]  q_wptr_gray,
  input  logic             q_port_halt,
  input  logic             q_port_clear,

  // memory write port
  output logic             ram_wen,
  output logic [6:0]       ram_waddr,
  output logic [255:0]     ram_wdata,

  // towards the fabric synchronizers
  output logic [2:0][7:0]  wptr_gray,
  output logic             port_halt,
  output logic             port_clear
);

  logic             data_clk;
  logic             wen;
  logic [6:0]       waddr;
  logic [255:0]     wdata;
  logic [2:0][7:0]  wptr_gray_early;
  logic             port_halt_early;
  logic             port_clear_early;

  // write registers
  lrx_clock_gate u_data_gate (
    .clk         (qw_clk),
    .enable      (q_wen),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    waddr <= q_waddr;
    wdata <= q_wdata;
  end

  always_ff @(posedge qw_clk) begin
    wen <= q_wen;
  end

  assign ram_wen = wen & !test_mode;
  assign ram_waddr = waddr;
  assign ram_wdata = wdata;

  // pointer and state delay
  // The second stage changes on the edge that writes the row, so a pointer advance never
  // reaches the fabric before its row is in the memory.
  always_ff @(posedge qw_clk) begin
    wptr_gray_early <= q_wptr_gray;
    port_halt_early <= q_port_halt;
    port_clear_early <= q_port_clear;
    wptr_gray <= wptr_gray_early;
    port_halt <= port_halt_early;
    port_clear <= port_clear_early;
  end

endmodule
