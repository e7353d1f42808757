// Code table load: code-length codes, then literal/length codes, then distance codes.
module moco_backend_table (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              start,
  output logic [1:0]        read_kind,          // 0 code-length, 1 literal/length, 2 distance
  output logic [8:0]        read_symbol,
  input  logic [3:0]        read_length,
  input  logic [15:1][8:0]  literal_levels,
  input  logic [15:1][8:0]  distance_levels,
  input  logic [15:1][8:0]  item_levels,
  output logic              items_ready,        // item codes valid
  output logic              done,               // every code loaded

  output logic [7:0]        table_words,        // code table words written for this block
  output logic              table_wen,
  output logic [6:0]        table_waddr,
  output logic [63:0]       table_wdata,
  output logic [18:0][6:0]  item_codes,
  output logic [29:0][18:0] length_codes,       // symbols 256 to 285, {length, code}
  output logic [29:0][18:0] distance_codes      // {length, code}
);

  typedef enum logic [2:0] {IDLE, ITEM_SETUP, ITEM_RUN, LIT_SETUP, LIT_RUN, DIST_SETUP, DIST_RUN, FINISH} phase_t;

  phase_t      phase;
  logic        canon_start;
  logic [15:1][8:0] canon_levels;
  logic        canon_ready;
  logic        feed;
  logic [8:0]  feed_symbol;
  logic [8:0]  feed_end;
  logic [3:0]  feed_length;
  logic        feed_q;                   // the length read, one cycle after the symbol
  logic [8:0]  feed_symbol_q;
  logic [3:0]  feed_length_q;
  logic [1:0]  feed_kind_q;
  logic        finish_q;
  logic        code_valid;
  logic [14:0] code;
  logic [3:0]  code_length;
  logic [8:0]  out_symbol;
  logic [2:0]  out_code;                 // 0 item, 1 literal/length, 2 distance
  logic [18:0] even_entry;

  // SEQUENCER
  assign feed = phase == ITEM_RUN || phase == LIT_RUN || phase == DIST_RUN;

  assign read_kind   = (phase == ITEM_RUN) ? 2'd0 : (phase == LIT_RUN) ? 2'd1 : 2'd2;
  assign read_symbol = feed_symbol;
  assign feed_length = read_length;

  always_comb begin
    case (phase)
      IDLE, ITEM_SETUP: canon_levels = item_levels;
      ITEM_RUN, LIT_SETUP: canon_levels = literal_levels;
      default: canon_levels = distance_levels;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      canon_start <= 1'b0;
      items_ready <= 1'b0;
      done        <= 1'b0;
    end else begin
      canon_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase       <= ITEM_SETUP;
            canon_start <= 1'b1;
            items_ready <= 1'b0;
            done        <= 1'b0;
          end
        end
        ITEM_SETUP, LIT_SETUP, DIST_SETUP: begin
          feed_symbol <= 9'd0;
          if (canon_ready && !canon_start) begin
            phase <= phase_t'(phase + 3'd1);
          end
        end
        ITEM_RUN, LIT_RUN, DIST_RUN: begin
          feed_symbol <= feed_symbol + 9'd1;
          if (feed_symbol == feed_end) begin
            phase       <= (phase == DIST_RUN) ? FINISH : phase_t'(phase + 3'd1);
            canon_start <= phase != DIST_RUN;
          end
        end
        FINISH: begin
          phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
      if (code_valid && out_code == 3'd0 && out_symbol == 9'd18) begin
        items_ready <= 1'b1;
      end
      if (finish_q) begin
        done <= 1'b1;
      end
    end
  end

  // LENGTH READ STAGE
  // The length read from the builder's arrays is registered ahead of the
  // canonical code, which cuts the builder's read mux off the code
  // increment. Every code therefore comes one cycle later, and done waits
  // one cycle more for the last one.
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_q   <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      feed_q   <= feed;
      finish_q <= phase == FINISH;
    end
  end

  always_ff @(posedge clk) begin
    feed_symbol_q <= feed_symbol;
    feed_length_q <= feed_length;
    feed_kind_q   <= read_kind;
  end

  always_comb begin
    case (phase)
      ITEM_RUN: feed_end = 9'd18;
      LIT_RUN:  feed_end = 9'd285;
      default:  feed_end = 9'd29;
    endcase
  end

  moco_backend_canon u_canon (
    .clk          (clk),
    .rst          (rst),
    .start        (canon_start),
    .level_count  (canon_levels),
    .ready        (canon_ready),
    .length_valid (feed_q),
    .length       (feed_length_q),
    .code_valid   (code_valid),
    .code         (code),
    .code_length  (code_length)
  );

  // CODE STORE
  always_ff @(posedge clk) begin
    if (feed_q) begin
      out_symbol <= feed_symbol_q;
      out_code   <= 3'(feed_kind_q);
    end
  end

  // Codes of one kind arrive in symbol order, so each array is a shift register under its
  // own clock gate. After its last code, entry k holds symbol k. Every stage inverts, so
  // that each entry loads straight from the inverted output of the one before it, and
  // every other entry drives its port without an inverter.
  logic item_shift;
  logic code_shift;
  logic item_clk;
  logic code_clk;
  logic [18:0][6:0]  item_stored;         // even entries inverted
  logic [59:0][18:0] symbol_stored;       // odd entries inverted
  logic [59:0][18:0] symbol_codes;        // length codes 256 to 285, then distance codes

  assign item_shift = code_valid && out_code == 3'd0;
  assign code_shift = code_valid && (out_code == 3'd2 || out_symbol[8]);

  moco_clk_gate u_item_gate (
    .clk         (clk),
    .enable      (item_shift),
    .test_enable (test_mode),
    .gated_clk   (item_clk)
  );

  moco_clk_gate u_code_gate (
    .clk         (clk),
    .enable      (code_shift),
    .test_enable (test_mode),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge item_clk) begin
    item_stored <= ~{code[6:0], item_stored[18:1]};
  end

  always_ff @(posedge code_clk) begin
    symbol_stored <= ~{{code_length, code}, symbol_stored[59:1]};
  end

  for (genvar k = 0; k < 19; k++) begin : g_item
    assign item_codes[k] = (k % 2 == 0) ? ~item_stored[k] : item_stored[k];
  end

  for (genvar k = 0; k < 60; k++) begin : g_symbol
    assign symbol_codes[k] = (k % 2 == 1) ? ~symbol_stored[k] : symbol_stored[k];
  end

  assign length_codes   = symbol_codes[29:0];
  assign distance_codes = symbol_codes[59:30];

  always_ff @(posedge clk) begin
    if (code_valid && out_code == 3'd1 && !out_symbol[0]) begin
      even_entry <= {code_length, code};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_wen <= 1'b0;
    end else begin
      table_wen <= code_valid && out_code == 3'd1 && !out_symbol[8] && out_symbol[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_words <= 8'd0;
    end else if (table_wen) begin
      table_words <= table_words + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    table_waddr <= out_symbol[7:1];
    table_wdata <= {26'd0, code_length, code, even_entry};
  end

endmodule
