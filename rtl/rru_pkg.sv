// Sizes and field positions shared by every level
package rru_pkg;

  // tags and banks
  localparam int TAG_BITS = 7;
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;
  localparam int INDEX_BITS = 5;
  // Set once from the first synthesis, within 24 to 32
  localparam int TAGS_PER_BANK = 32;
  localparam int MAX_SEGMENTS = 32;
  localparam int SEGMENT_BITS = 5;
  localparam int COUNT_BITS = 6;
  localparam int CLASSES = 8;
  localparam int CLASS_BITS = 3;

  // response stream
  localparam int DATA_BITS = 512;
  localparam int BYTES = 64;
  localparam int PSN_BITS = 24;
  localparam int LEN_BITS = 13;
  localparam int SYNDROME_BITS = 3;
  localparam int BEAT_BITS = 7;
  localparam int BYTE_COUNT_BITS = 7;

  // placement and posts
  localparam int KEY_BITS = 56;
  localparam int OFFSET_BITS = 32;
  localparam int POST_BITS = 128;
  localparam int COMPLETION_BITS = 32;

  // post header fields
  localparam int POST_TAG_LSB = 0;
  localparam int POST_CLASS_LSB = 7;
  localparam int POST_COUNT_LSB = 10;
  localparam int POST_PSN_LSB = 16;
  localparam int POST_KEY_LSB = 40;
  localparam int POST_OFFSET_LSB = 96;

  // completion word fields
  localparam int COMPLETION_TAG_LSB = 0;
  localparam int COMPLETION_CLASS_LSB = 7;
  localparam int COMPLETION_ERROR_BIT = 10;

  // staging buffer
  localparam int STAGING_DEPTH = 64;
  localparam int STAGING_ADDRESS_BITS = 6;
  localparam int STAGING_MACROS = 10;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_DUP_COUNT0 = 12'h010;
  localparam logic [11:0] REG_STALE_COUNT0 = 12'h020;
  localparam logic [11:0] REG_SYNDROME_COUNT = 12'h030;
  localparam logic [11:0] REG_FRAMING_COUNT = 12'h034;
  localparam logic [11:0] REG_POST_ERROR_COUNT = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h5252_5501;

  // pipeline
  localparam int HEADER_LATENCY = 10;
  localparam int BANK_LATENCY = 5;

  // bank segment table
  localparam int SEGMENT_MACROS = 4;
  localparam int SEGMENT_ADDRESS_BITS = 7;
  localparam int POST_OFFSETS = 4;

endpackage
