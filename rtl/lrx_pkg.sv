package lrx_pkg;

  localparam int PORTS = 8;
  localparam int WORD_BITS = 256;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 32;
  localparam int CHANNELS = 3;
  localparam int TAG_BITS = 8;
  localparam int ROW_ADDR_BITS = 7;
  localparam int PTR_BITS = 8;
  localparam int REGION_BITS = 5;
  localparam int CREDIT_BITS = 6;
  localparam int RESERVE_SLOTS = 8;
  localparam int HEADER_SLOTS = 4;
  localparam int MAX_DATA_SLOTS = 64;

  // header slot 0 fields
  localparam int TYPE_MSB = 31;
  localparam int TYPE_LSB = 28;
  localparam int LENGTH_MSB = 27;
  localparam int LENGTH_LSB = 21;
  localparam int TAG_MSB = 7;
  localparam int TAG_LSB = 0;

  localparam logic [1:0] CHANNEL_REQUEST = 2'd0;
  localparam logic [1:0] CHANNEL_RESPONSE = 2'd1;
  localparam logic [1:0] CHANNEL_ATOMIC = 2'd2;

  // region register reset values: size code in bits 1:0, base / 16 rows in bits 4:2
  localparam logic [4:0] REGION0_RESET = 5'h01;
  localparam logic [4:0] REGION1_RESET = 5'h12;
  localparam logic [4:0] REGION2_RESET = 5'h09;

  localparam logic [3:0] TOP_NODE = 4'd8;

endpackage
