// Shared sizes, codes and field positions of the Sucrose-CXE engine.
package cxe_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int BEAT_BITS = 256;
  localparam int BEATS_PER_CHUNK = 64;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int WINDOW_CHUNKS = 9;
  localparam int MAX_ROUNDS = 12;
  localparam int RANK_BITS = 12;
  localparam int CHUNK_BITS = 16;
  localparam int ELASTIC_DEPTH = 64;
  localparam int GRAY_BITS = 7;
  localparam int SCAN_CHAINS = 32;
  localparam int FRAMER_BUFFER = 16;
  localparam int HOST_BUFFER = 16;

  // BLOCK TYPES
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] BLOCK_START = 8'h78;
  localparam logic [7:0] BLOCK_MARKER = 8'h4B;
  localparam logic [7:0] BLOCK_IDLE = 8'h1E;

  // STORED BLOCK KINDS
  typedef enum logic [1:0] {
    KIND_DATA = 2'd0,
    KIND_START = 2'd1,
    KIND_MARKER = 2'd2,
    KIND_ERROR = 2'd3
  } block_kind_t;

  // FRAME TYPES
  localparam logic [7:0] FRAME_DATA = 8'h01;
  localparam logic [7:0] FRAME_GRANT = 8'h02;

  // OPERATIONS
  localparam logic [1:0] OP_FSUM = 2'd0;
  localparam logic [1:0] OP_ISUM = 2'd1;
  localparam logic [1:0] OP_FMAX = 2'd2;
  localparam logic [1:0] OP_FMIN = 2'd3;

  localparam logic [31:0] FP32_CANONICAL_NAN = 32'h7FC0_0000;

  // HEADER FIELD POSITIONS
  localparam int HDR_TYPE_LSB = 8;
  localparam int HDR_OP_ID_LSB = 16;
  localparam int HDR_ROUND_LSB = 24;
  localparam int HDR_OPERATION_LSB = 28;
  localparam int HDR_CHUNK_LSB = 32;
  localparam int HDR_SOURCE_LSB = 72;
  localparam int HDR_DEST_LSB = 84;
  localparam int GRANT_CRC_LSB = 224;

  // ERROR CAUSES
  localparam int ERR_CRC = 0;
  localparam int ERR_UNEXPECTED = 1;
  localparam int ERR_TRUNCATED = 2;
  localparam int ERR_LANE = 3;
  localparam int ERR_TIMEOUT = 4;
  localparam int ERR_GRANT_CONFLICT = 5;
  localparam int ERR_DMA_FRAMING = 6;
  localparam int ERR_CAUSES = 7;

endpackage
