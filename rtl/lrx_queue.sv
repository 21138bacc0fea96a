module lrx_queue (
  input  logic             fclk,
  input  logic             fab_reset,
  input  logic             test_mode,
  input  logic             scan_en,

  // partition queue pins
  input  logic             qw_clk,
  input  logic             q_wen,
  input  logic [6:0]       q_waddr,
  input  logic [255:0]     q_wdata,
  input  logic [2:0][7:0]  q_wptr_gray,
  input  logic             q_port_halt,
  input  logic             q_port_clear,
  input  logic [2:0][4:0]  q_region,
  output logic [2:0][7:0]  q_rptr_gray,
  output logic             q_fab_req,
  output logic             q_fab_ack,
  output logic             q_fab_clear,

  // egress
  output logic             eg_valid,
  input  logic             eg_ready,
  output logic [255:0]     eg_data,
  output logic [1:0]       eg_channel,
  output logic             eg_restart,

  output logic             queue_run
);

  logic             ram_wen;
  logic [6:0]       ram_waddr;
  logic [255:0]     ram_wdata;
  logic             ram_ren;
  logic [6:0]       ram_raddr;
  logic [255:0]     ram_rdata;
  logic [2:0][7:0]  wptr_gray;
  logic             port_halt;
  logic             port_clear;

  lrx_queue_write_stage u_write_stage (
    .qw_clk       (qw_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .q_wen        (q_wen),
    .q_waddr      (q_waddr),
    .q_wdata      (q_wdata),
    .q_wptr_gray  (q_wptr_gray),
    .q_port_halt  (q_port_halt),
    .q_port_clear (q_port_clear),
    .ram_wen      (ram_wen),
    .ram_waddr    (ram_waddr),
    .ram_wdata    (ram_wdata),
    .wptr_gray    (wptr_gray),
    .port_halt    (port_halt),
    .port_clear   (port_clear)
  );

  lrx_queue_ram u_ram (
    .wclk      (qw_clk),
    .wen       (ram_wen),
    .waddr     (ram_waddr),
    .wdata     (ram_wdata),
    .rclk      (fclk),
    .ren       (ram_ren),
    .raddr     (ram_raddr),
    .test_mode (test_mode),
    .rdata     (ram_rdata)
  );

  lrx_queue_read u_read (
    .clk         (fclk),
    .reset       (fab_reset),
    .scan_en     (scan_en),
    .wptr_gray   (wptr_gray),
    .port_halt   (port_halt),
    .port_clear  (port_clear),
    .q_region    (q_region),
    .q_rptr_gray (q_rptr_gray),
    .q_fab_req   (q_fab_req),
    .q_fab_ack   (q_fab_ack),
    .q_fab_clear (q_fab_clear),
    .queue_run   (queue_run),
    .ram_ren     (ram_ren),
    .ram_raddr   (ram_raddr),
    .ram_rdata   (ram_rdata),
    .eg_valid    (eg_valid),
    .eg_ready    (eg_ready),
    .eg_data     (eg_data),
    .eg_channel  (eg_channel),
    .eg_restart  (eg_restart)
  );

endmodule
