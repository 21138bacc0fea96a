module lrx_queue_port_control
  import lrx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  q_fab_req,
  input  logic                                  q_fab_ack,
  input  logic                                  q_fab_clear,
  input  logic                                  config_stable,
  input  logic                                  config_valid,
  input  logic [CHANNELS-1:0][REGION_BITS-1:0]  config_region,
  output logic                                  q_port_halt,
  output logic                                  q_port_clear,
  output logic [CHANNELS-1:0][REGION_BITS-1:0]  q_region,
  output logic                                  queue_run,
  output logic                                  write_enable,
  output logic                                  clear,
  output logic                                  invalid_event
);

  typedef enum logic [1:0] {
    RUN   = 2'd0,
    HALT  = 2'd1,
    CLEAR = 2'd2
  } state_t;

  state_t state;
  state_t state_next;
  logic   fab_req;
  logic   fab_ack;
  logic   fab_clear;
  logic   fab_clear_last;
  logic   stable;
  logic   cleared;
  logic   capture_pending;
  logic   capture;

  // handshake inputs
  lrx_sync u_sync_fab_req (
    .clk (clk),
    .d   (q_fab_req),
    .q   (fab_req)
  );

  lrx_sync u_sync_fab_ack (
    .clk (clk),
    .d   (q_fab_ack),
    .q   (fab_ack)
  );

  lrx_sync u_sync_fab_clear (
    .clk (clk),
    .d   (q_fab_clear),
    .q   (fab_clear)
  );

  lrx_sync u_sync_config_stable (
    .clk (clk),
    .d   (config_stable),
    .q   (stable)
  );

  // restart sequence
  assign capture = state == CLEAR && capture_pending && stable;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (fab_req) begin
          state_next = HALT;
        end
      end
      HALT: begin
        if (fab_ack) begin
          state_next = CLEAR;
        end
      end
      default: begin
        if (fab_clear && fab_clear_last && !fab_req && cleared && !capture_pending) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HALT;
      fab_clear_last <= 1'b0;
      cleared <= 1'b0;
      capture_pending <= 1'b1;
      q_port_halt <= 1'b1;
      q_port_clear <= 1'b0;
      invalid_event <= 1'b0;
    end else begin
      state <= state_next;
      fab_clear_last <= fab_clear;
      cleared <= state == CLEAR;
      if (capture) begin
        capture_pending <= 1'b0;
      end
      q_port_halt <= state_next != RUN;
      q_port_clear <= state_next == CLEAR && cleared;
      invalid_event <= capture && !config_valid;
    end
  end

  // region in use, taken only after a port reset and only when valid
  always_ff @(posedge clk) begin
    if (capture && config_valid) begin
      q_region <= config_region;
    end
  end

  assign queue_run = state == RUN;
  assign write_enable = !reset && state_next == RUN;
  assign clear = state == CLEAR;

endmodule
