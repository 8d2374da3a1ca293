package zdec_pkg;

  // chunk header fields
  localparam logic [15:0] CHUNK_MAGIC = 16'h5A46;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_BLOCK_BITS = 8064;
  localparam int MAX_PAYLOAD_BITS = MAX_BLOCKS * MAX_BLOCK_BITS;

  // lane link block words
  localparam int INDEX_LSB = 0;
  localparam int LENGTH_LSB = 32;
  localparam int LENGTH_BITS = 13;
  localparam int MINEXP_LSB = 45;
  localparam int MINEXP_BITS = 12;
  localparam int STAGING_WORDS = 128;
  localparam int OUTPUT_BEATS = 2;

  // output stream user field
  localparam int TUSER_BITS = 36;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_MINEXP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COUNTERS = 12'h010;
  localparam int COUNTERS = 8;
  localparam logic [31:0] ID_VALUE = 32'h5A444543;
  localparam logic [11:0] MINEXP_RESET = 12'hBCE;

endpackage
