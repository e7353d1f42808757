// Shared sizes and field positions of Moco-CMP.
package moco_pkg;

  // ENGINE
  localparam int COMPARE_BYTES = 8;   // bytes per window compare, 8 to 16
  localparam int MAX_MATCH     = 258;
  localparam int MIN_MATCH     = 3;
  localparam int BLOCK_TOKENS  = 1024;

  // TOKEN WORD
  localparam int TOKEN_BITS     = 39;
  localparam int TOK_IS_MATCH   = 38;
  localparam int TOK_LITLEN_LSB = 29;  // 9 bits
  localparam int TOK_LEN_X_LSB  = 24;  // 5 bits
  localparam int TOK_DIST_LSB   = 19;  // 5 bits
  localparam int TOK_DIST_X_LSB = 6;   // 13 bits

  // COUNT FILE
  localparam int COUNT_BITS       = 12;
  localparam int COUNT_LANES      = 5;
  localparam int DIST_COUNT_BASE  = 288;

endpackage
