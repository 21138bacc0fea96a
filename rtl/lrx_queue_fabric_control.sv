module lrx_queue_fabric_control (
  input  logic clk,
  input  logic reset,

  // synchronized port state
  input  logic port_halt,
  input  logic port_clear,

  // handshake towards the port
  output logic fab_req,
  output logic fab_ack,
  output logic fab_clear,

  // read side
  output logic running,
  output logic clear_pointers,
  output logic start
);

  assign clear_pointers = fab_ack & port_clear;
  assign start = fab_ack & fab_clear & !port_halt;

  always_ff @(posedge clk) begin
    if (reset) begin
      fab_req <= 1'b1;
      fab_ack <= 1'b0;
      fab_clear <= 1'b0;
      running <= 1'b0;
    end else begin
      if (port_halt) begin
        fab_req <= 1'b0;
      end

      if (start) begin
        fab_ack <= 1'b0;
      end else if (port_halt) begin
        fab_ack <= 1'b1;
      end

      if (start) begin
        fab_clear <= 1'b0;
      end else if (clear_pointers) begin
        fab_clear <= 1'b1;
      end

      if (port_halt) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
    end
  end

endmodule
