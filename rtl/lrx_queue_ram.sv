module lrx_queue_ram (
  input  logic          wclk,
  input  logic          wen,
  input  logic [6:0]    waddr,
  input  logic [255:0]  wdata,
  input  logic          rclk,
  input  logic          ren,
  input  logic [6:0]    raddr,
  input  logic          test_mode,
  output logic [255:0]  rdata
);

  logic read_enable;

  assign read_enable = ren & !test_mode;

  fakeregfile_128x64 u_sram0 (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (read_enable),
    .rdata_out (rdata[63:0])
  );

  fakeregfile_128x64 u_sram1 (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wdata_in  (wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (read_enable),
    .rdata_out (rdata[127:64])
  );

  fakeregfile_128x64 u_sram2 (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wdata_in  (wdata[191:128]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (read_enable),
    .rdata_out (rdata[191:128])
  );

  fakeregfile_128x64 u_sram3 (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wdata_in  (wdata[255:192]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (read_enable),
    .rdata_out (rdata[255:192])
  );

endmodule
