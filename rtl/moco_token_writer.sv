// Token writer of a match engine, with the token buffer and symbol counts that it shares with the back end.
module moco_token_writer
  import moco_pkg::TOKEN_BITS;
  import moco_pkg::TOK_IS_MATCH;
  import moco_pkg::TOK_LITLEN_LSB;
  import moco_pkg::TOK_LEN_X_LSB;
  import moco_pkg::TOK_DIST_LSB;
  import moco_pkg::TOK_DIST_X_LSB;
  import moco_pkg::COUNT_BITS;
  import moco_pkg::COUNT_LANES;
  import moco_pkg::DIST_COUNT_BASE;
  import moco_pkg::BLOCK_TOKENS;
(
  input  logic        clk,
  input  logic        rst,

  // MATCH PIPELINE
  input  logic        tw_valid,
  output logic        tw_ready,
  input  logic        tw_match,
  input  logic [7:0]  tw_literal,
  input  logic [8:0]  tw_length,
  input  logic [12:0] tw_distance,
  input  logic        tw_tile_end,
  input  logic [7:0]  tw_tag,
  input  logic [16:0] tw_tile_bytes,

  // BACK END
  output logic        blk_valid,
  input  logic        blk_ready,
  output logic        blk_half,
  output logic [10:0] blk_tokens,
  output logic        blk_final,
  output logic [7:0]  blk_tag,
  output logic [16:0] blk_tile_bytes,
  input  logic        tok_req_valid,
  output logic        tok_req_ready,
  input  logic [10:0] tok_req_addr,
  output logic        tok_rsp_valid,
  output logic [38:0] tok_rsp_data,
  input  logic        cnt_req_valid,
  output logic        cnt_req_ready,
  input  logic [6:0]  cnt_req_addr,
  output logic        cnt_rsp_valid,
  output logic [59:0] cnt_rsp_data,
  input  logic        cnt_release,
  input  logic        tok_release
);

  localparam int INC_DEPTH       = 4;
  localparam int SHARE_WAIT      = 8;        // blocked cycles before the back end gets a slot
  localparam int WAIT_BITS       = $clog2(SHARE_WAIT);
  localparam int COUNT_DATA_BITS = COUNT_BITS * COUNT_LANES;

  typedef struct packed {
    logic       close;
    logic       half;
    logic       match;
    logic [4:0] distance_symbol;
    logic [8:0] litlen_symbol;
  } increment_t;

  typedef struct packed {
    logic [10:0] tokens;
    logic        last;
    logic [7:0]  tag;
    logic [16:0] tile_bytes;
  } block_t;

  // BLOCK FILL
  logic       fill_half;
  logic [9:0] fill_index;
  logic       fill_open;          // fill_half holds a block that is still open
  logic [1:0] tok_busy;           // token half not yet released
  logic [1:0] cnt_busy;           // count half in use or not yet cleared
  logic       tok_release_half;
  logic       cnt_release_half;
  logic [1:0] need_clear;
  logic       clear_half;
  logic [5:0] clear_index;
  logic       clear_write;
  logic [2:0] inc_count;
  logic       accept;
  logic       close_now;
  logic       open_block;
  logic       share_soon;         // back-end slot in the next cycle
  logic       share_now;

  // tw_ready waits only for a free increment entry, not for room for the token in the input register as
  // well. The FIFO pops at least every other cycle while it holds an entry, so it can't overflow.
  assign tw_ready   = (inc_count != 3'(INC_DEPTH)) && !share_soon &&
                      (fill_open || !(tok_busy[fill_half] || cnt_busy[fill_half]));
  assign accept     = tw_valid && tw_ready;
  assign close_now  = tw_tile_end || (fill_index == 10'(BLOCK_TOKENS - 1));
  assign open_block = accept && !fill_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half  <= 1'b0;
      fill_index <= '0;
      fill_open  <= 1'b0;
    end else if (accept) begin
      fill_half  <= fill_half ^ close_now;
      fill_index <= close_now ? '0 : fill_index + 10'd1;
      fill_open  <= !close_now;
    end
  end

  // RELEASE AND CLEAR
  // Both count halves start dirty, so the first block waits 64 cycles after reset for its half to clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      tok_busy         <= '0;
      cnt_busy         <= '1;
      need_clear       <= '1;
      tok_release_half <= 1'b0;
      cnt_release_half <= 1'b0;
      clear_half       <= 1'b0;
      clear_index      <= '0;
    end else begin
      if (open_block) begin
        tok_busy[fill_half] <= 1'b1;
        cnt_busy[fill_half] <= 1'b1;
      end

      if (tok_release) begin
        tok_busy[tok_release_half] <= 1'b0;
        tok_release_half           <= !tok_release_half;
      end

      if (cnt_release) begin
        need_clear[cnt_release_half] <= 1'b1;
        cnt_release_half             <= !cnt_release_half;
      end

      if (clear_write) begin
        clear_index <= clear_index + 6'd1;
        if (clear_index == 6'd63) begin
          need_clear[clear_half] <= 1'b0;
          cnt_busy[clear_half]   <= 1'b0;
          clear_half             <= !clear_half;
        end
      end
    end
  end

  // INPUT REGISTER
  logic        a_valid;
  logic        a_match;
  logic        a_close;
  logic [7:0]  a_literal;
  logic [8:0]  a_length;
  logic [12:0] a_distance;
  logic [10:0] a_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= accept;
    end
  end

  // The data registers load on tw_ready alone to keep tw_valid, which arrives late, off their wide enable.
  always_ff @(posedge clk) begin
    if (tw_ready) begin
      a_match    <= tw_match;
      a_close    <= close_now;
      a_literal  <= tw_literal;
      a_length   <= tw_length;
      a_distance <= tw_distance;
      a_address  <= {fill_half, fill_index};
    end
  end

  // SYMBOL MAPPING
  logic [8:0]             litlen_symbol;
  logic [4:0]             length_extra;
  logic [4:0]             distance_symbol;
  logic [12:0]            distance_extra;
  logic [TOKEN_BITS-1:0]  token_word;

  moco_token_map u_map (
    .match           (a_match),
    .literal         (a_literal),
    .length          (a_length),
    .distance        (a_distance),
    .litlen_symbol   (litlen_symbol),
    .length_extra    (length_extra),
    .distance_symbol (distance_symbol),
    .distance_extra  (distance_extra)
  );

  always_comb begin
    token_word                       = '0;
    token_word[TOK_IS_MATCH]         = a_match;
    token_word[TOK_LITLEN_LSB +: 9]  = litlen_symbol;
    token_word[TOK_LEN_X_LSB +: 5]   = length_extra;
    token_word[TOK_DIST_LSB +: 5]    = distance_symbol;
    token_word[TOK_DIST_X_LSB +: 13] = distance_extra;
  end

  // TOKEN BUFFER
  logic                  tok_queue_valid;
  logic [10:0]           tok_queue_address;
  logic                  tb_ce;
  logic                  tb_we;
  logic [10:0]           tb_addr;
  logic [TOKEN_BITS-1:0] tb_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOKEN_BITS-1:0] tb_rdata;      // bits 5:0 are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  tok_read;
  logic                  tok_waiting;

  moco_token_req_queue #(
    .WIDTH (11)
  ) u_tok_queue (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (tok_req_valid),
    .in_ready    (tok_req_ready),
    .in_address  (tok_req_addr),
    .slot_free   (!a_valid),
    .out_valid   (tok_queue_valid),
    .out_address (tok_queue_address),
    .waiting     (tok_waiting)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tb_ce <= 1'b0;
      tb_we <= 1'b0;
    end else begin
      tb_ce <= a_valid || tok_queue_valid;
      tb_we <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    tb_addr <= a_valid ? a_address : tok_queue_address;
    if (a_valid) begin
      tb_wdata <= token_word;
    end
  end

  moco_sram_2048x39 u_token_buffer (
    .clk   (clk),
    .ce    (tb_ce),
    .we    (tb_we),
    .addr  (tb_addr),
    .wdata (tb_wdata),
    .rdata (tb_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_read      <= 1'b0;
      tok_rsp_valid <= 1'b0;
    end else begin
      tok_read      <= tb_ce && !tb_we;
      tok_rsp_valid <= tok_read;
    end
  end

  // Bits 5:0 of a token word are spare and always written as zero, so the response leaves
  // them out of its register. Nothing reads them, and the sign-off rtl report found their
  // flip-flops, which synthesis keeps behind the module port, without a partner in the RTL.
  logic [TOKEN_BITS-1:TOK_DIST_X_LSB] tok_rsp_fields;

  always_ff @(posedge clk) begin
    if (tok_read) begin
      tok_rsp_fields <= tb_rdata[TOKEN_BITS-1:TOK_DIST_X_LSB];
    end
  end

  assign tok_rsp_data = {tok_rsp_fields, TOK_DIST_X_LSB'(0)};

  // INCREMENT FIFO
  increment_t inc_fifo [INC_DEPTH];
  increment_t inc_head;
  increment_t new_increment;
  logic [1:0] inc_write_pointer;
  logic [1:0] inc_read_pointer;
  logic       inc_second;         // the distance increment of the head entry is next
  logic       inc_pending;
  logic       inc_issue;
  logic       cnt_waiting;        // a back-end count read is queued
  logic       inc_pop;
  logic [6:0] inc_address;
  logic [2:0] inc_lane;
  logic [8:0] distance_counter;

  assign inc_head    = inc_fifo[inc_read_pointer];
  assign inc_pending = (inc_count != 3'd0);
  assign inc_issue   = inc_pending && !(share_now && cnt_waiting);
  assign inc_pop     = inc_issue && (inc_second || !inc_head.match);

  assign distance_counter = 9'(DIST_COUNT_BASE) + {4'd0, inc_head.distance_symbol};
  assign inc_address      = {inc_head.half, inc_second ? distance_counter[5:0] : inc_head.litlen_symbol[5:0]};
  assign inc_lane         = inc_second ? distance_counter[8:6] : inc_head.litlen_symbol[8:6];

  always_comb begin
    new_increment.close           = a_close;
    new_increment.half            = a_address[10];
    new_increment.match           = a_match;
    new_increment.distance_symbol = distance_symbol;
    new_increment.litlen_symbol   = litlen_symbol;
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      inc_fifo[inc_write_pointer] <= new_increment;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(a_valid && !inc_pop && inc_count == 3'(INC_DEPTH)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_write_pointer <= '0;
      inc_read_pointer  <= '0;
      inc_count         <= '0;
      inc_second        <= 1'b0;
    end else begin
      inc_write_pointer <= inc_write_pointer + {1'b0, a_valid};
      inc_read_pointer  <= inc_read_pointer + {1'b0, inc_pop};
      inc_count         <= inc_count + {2'd0, a_valid} - {2'd0, inc_pop};
      // A match whose length increment went out before a back-end slot resumes with its distance.
      inc_second        <= inc_issue ? !inc_pop : inc_second;
    end
  end

  // COUNT FILE READ
  logic                       cnt_queue_valid;
  logic [6:0]                 cnt_queue_address;
  logic                       rf_ren;
  logic [6:0]                 rf_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                rf_rdata;         // bits 63:60 are never written
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       rf_wen;
  logic [6:0]                 rf_waddr;
  logic [COUNT_DATA_BITS-1:0] rf_wdata;
  logic [COUNT_DATA_BITS-1:0] count_rdata;

  moco_token_req_queue #(
    .WIDTH (7)
  ) u_cnt_queue (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (cnt_req_valid),
    .in_ready    (cnt_req_ready),
    .in_address  (cnt_req_addr),
    .slot_free   (!inc_issue),
    .out_valid   (cnt_queue_valid),
    .out_address (cnt_queue_address),
    .waiting     (cnt_waiting)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_ren <= 1'b0;
    end else begin
      rf_ren <= inc_issue || cnt_queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    rf_raddr <= inc_issue ? inc_address : cnt_queue_address;
  end

  moco_sram_128x64 u_counts (
    .clk   (clk),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata ({4'd0, rf_wdata})
  );

  // BACK-END SLOT
  // A back-end read that the engine has blocked for SHARE_WAIT cycles gets one cycle of both ports.
  // tw_ready drops in the cycle before, so no token is written in the slot and the increment FIFO,
  // which then skips one issue, can't overflow.
  logic                 read_blocked;
  logic [WAIT_BITS-1:0] blocked_cycles;

  assign read_blocked = (tok_waiting && a_valid) || (cnt_waiting && inc_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked_cycles <= '0;
      share_soon     <= 1'b0;
      share_now      <= 1'b0;
    end else begin
      blocked_cycles <= (read_blocked && !share_now) ? blocked_cycles + 1'b1 : '0;
      share_soon     <= read_blocked && (blocked_cycles == WAIT_BITS'(SHARE_WAIT - 2));
      share_now      <= share_soon;
    end
  end

  // COUNT PIPELINE
  // Stage 1 is the macro read, stage 2 the read data register, stage 3 the increment.
  logic       r1_inc;
  logic       r1_read;
  logic       r1_close;
  logic [2:0] r1_lane;
  logic       r2_inc;
  logic       r2_read;
  logic       r2_close;
  logic [2:0] r2_lane;
  logic [6:0] r2_address;
  logic       m_inc;
  logic       m_close;
  logic [4:0] m_lane_select;
  logic [6:0] m_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_inc        <= 1'b0;
      r1_read       <= 1'b0;
      r2_inc        <= 1'b0;
      r2_read       <= 1'b0;
      m_inc         <= 1'b0;
      cnt_rsp_valid <= 1'b0;
    end else begin
      r1_inc        <= inc_issue;
      r1_read       <= !inc_issue && cnt_queue_valid;
      r2_inc        <= r1_inc;
      r2_read       <= r1_read;
      m_inc         <= r2_inc;
      cnt_rsp_valid <= r2_read;
    end
  end

  always_ff @(posedge clk) begin
    r1_close      <= inc_head.close && inc_pop;
    r1_lane       <= inc_lane;
    r2_close      <= r1_close;
    r2_lane       <= r1_lane;
    r2_address    <= rf_raddr;
    m_close       <= r2_close;
    m_lane_select <= 5'(1) << r2_lane;
    m_address     <= r2_address;
  end

  always_ff @(posedge clk) begin
    if (r2_inc || r2_read) begin
      count_rdata <= rf_rdata[COUNT_DATA_BITS-1:0];
    end
  end

  assign cnt_rsp_data = count_rdata;

  // WRITE FORWARDING
  // A count word written up to three cycles before its next increment is still stale in the read data,
  // because the write reaches the macro after that read. The write register and two older writes are
  // compared one cycle early, and the youngest match replaces the read data.
  logic                       w_next_valid;
  logic [6:0]                 w_next_address;
  logic                       h1_valid;
  logic [6:0]                 h1_address;
  logic [COUNT_DATA_BITS-1:0] h1_data;
  logic [COUNT_DATA_BITS-1:0] h2_data;
  logic                       m_hit_write;
  logic                       m_hit_h1;
  logic                       m_hit_h2;
  logic [COUNT_DATA_BITS-1:0] old_word;
  logic [COUNT_DATA_BITS-1:0] new_word;

  assign clear_write    = need_clear[clear_half] && !m_inc;
  assign w_next_valid   = m_inc || clear_write;
  assign w_next_address = m_inc ? m_address : {clear_half, clear_index};

  always_ff @(posedge clk) begin
    m_hit_write <= w_next_valid && (w_next_address == r2_address);
    m_hit_h1    <= rf_wen && (rf_waddr == r2_address);
    m_hit_h2    <= h1_valid && (h1_address == r2_address);
  end

  always_comb begin
    if (m_hit_write) begin
      old_word = rf_wdata;
    end else if (m_hit_h1) begin
      old_word = h1_data;
    end else if (m_hit_h2) begin
      old_word = h2_data;
    end else begin
      old_word = count_rdata;
    end
  end

  // INCREMENT
  always_comb begin
    for (int lane = 0; lane < COUNT_LANES; lane++) begin
      new_word[lane*COUNT_BITS +: COUNT_BITS] = old_word[lane*COUNT_BITS +: COUNT_BITS] + {{(COUNT_BITS-1){1'b0}}, m_lane_select[lane]};
    end
  end

  // COUNT FILE WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_wen   <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      rf_wen   <= w_next_valid;
      h1_valid <= rf_wen;
    end
  end

  always_ff @(posedge clk) begin
    rf_waddr   <= w_next_address;
    rf_wdata   <= m_inc ? new_word : '0;
    h1_address <= rf_waddr;
    h1_data    <= rf_wdata;
    h2_data    <= h1_data;
  end

  // BLOCK OFFER
  // A block is offered once the write of its last increment is in the write register, which also
  // covers its tokens because every token is written before its first increment is read.
  block_t     new_block;
  block_t     out_block;
  block_t     next_block;
  logic       out_loaded;
  logic       next_loaded;
  logic       out_loaded_next;
  logic       next_loaded_next;
  logic       load_out;
  logic       load_next;
  logic       shift_next;
  logic [1:0] ready_blocks;       // blocks whose counts are final, not yet taken
  logic [1:0] ready_blocks_next;
  logic       counts_done;
  logic       close_accept;
  logic       take;

  assign counts_done  = m_inc && m_close;
  assign close_accept = accept && close_now;
  assign take         = blk_valid && blk_ready;

  always_comb begin
    new_block.tokens     = {1'b0, fill_index} + 11'd1;
    new_block.last       = tw_tile_end;
    new_block.tag        = tw_tag;
    new_block.tile_bytes = tw_tile_bytes;
  end

  always_comb begin
    out_loaded_next  = out_loaded;
    next_loaded_next = next_loaded;
    load_out         = 1'b0;
    load_next        = 1'b0;
    shift_next       = 1'b0;
    if (take) begin
      if (next_loaded) begin
        shift_next       = 1'b1;
        load_next        = close_accept;
        next_loaded_next = close_accept;
      end else begin
        load_out        = close_accept;
        out_loaded_next = close_accept;
      end
    end else if (close_accept) begin
      if (out_loaded) begin
        load_next        = 1'b1;
        next_loaded_next = 1'b1;
      end else begin
        load_out        = 1'b1;
        out_loaded_next = 1'b1;
      end
    end
    ready_blocks_next = ready_blocks + {1'b0, counts_done} - {1'b0, take};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_loaded   <= 1'b0;
      next_loaded  <= 1'b0;
      ready_blocks <= '0;
      blk_valid    <= 1'b0;
      blk_half     <= 1'b0;
    end else begin
      out_loaded   <= out_loaded_next;
      next_loaded  <= next_loaded_next;
      ready_blocks <= ready_blocks_next;
      blk_valid    <= out_loaded_next && (ready_blocks_next != 2'd0);
      blk_half     <= blk_half ^ take;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_next) begin
      out_block <= next_block;
    end
    if (load_out) begin
      out_block <= new_block;
    end
    if (load_next) begin
      next_block <= new_block;
    end
  end

  assign blk_tokens     = out_block.tokens;
  assign blk_final      = out_block.last;
  assign blk_tag        = out_block.tag;
  assign blk_tile_bytes = out_block.tile_bytes;

endmodule
