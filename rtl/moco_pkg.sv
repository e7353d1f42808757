// Shared sizes and field positions of Moco-CMP.
package moco_pkg;

  // ENGINE
  localparam int COMPARE_BYTES = 8;   // bytes per window compare, 8 to 16
  localparam int MAX_MATCH     = 258;
  localparam int MIN_MATCH     = 3;
  localparam int BLOCK_TOKENS  = 1024;

  // Tests whether the bytes held, less a reach, cover a position, now (bit 0) and with one row more
  // (bit 1). It is taken a cycle ahead and registered, so that the row write of that cycle only
  // selects a bit.
  function automatic logic [1:0] arrival(input logic signed [18:0] room, input logic [16:0] position);
    return {room + 19'sd16 >= $signed({2'b00, position}), room >= $signed({2'b00, position})};
  endfunction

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
