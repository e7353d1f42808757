// Shared back end: Huffman codes, GDeflate lanes and the output stream of both engines.
module moco_backend
  import moco_backend_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,        // clock-gate test enable

  input  logic [1:0]        blk_valid,
  output logic [1:0]        blk_ready,
  input  logic [1:0]        blk_half,
  input  logic [1:0][10:0]  blk_tokens,
  input  logic [1:0]        blk_final,
  input  logic [1:0][7:0]   blk_tag,
  input  logic [1:0][16:0]  blk_tile_bytes,
  output logic [1:0]        tok_req_valid,
  input  logic [1:0]        tok_req_ready,
  output logic [1:0][10:0]  tok_req_addr,
  input  logic [1:0]        tok_rsp_valid,
  input  logic [1:0][38:0]  tok_rsp_data,
  output logic [1:0]        cnt_req_valid,
  input  logic [1:0]        cnt_req_ready,
  output logic [1:0][6:0]   cnt_req_addr,
  input  logic [1:0]        cnt_rsp_valid,
  input  logic [1:0][59:0]  cnt_rsp_data,
  output logic [1:0]        cnt_release,
  output logic [1:0]        tok_release,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,
  output logic              out_last,
  output logic [7:0]        out_tag,
  output logic [16:0]       out_len,
  output logic              out_raw,

  output logic [1:0]        ev_tile_done,
  output logic [1:0]        ev_raw_tile,
  output logic [1:0]        ev_out_valid,
  output logic [4:0]        ev_out_bytes,
  output logic              ev_block_done
);

  // ENGINE PORT REGISTERS
  logic [1:0]       blk_valid_q;
  logic [1:0]       blk_half_q;
  logic [1:0][10:0] blk_tokens_q;
  logic [1:0]       blk_final_q;
  logic [1:0][7:0]  blk_tag_q;
  logic [1:0][16:0] blk_tile_bytes_q;
  logic [1:0]       tok_rsp_valid_q;
  logic [1:0][38:6] tok_rsp_data_q;   // bits 5:0 of a token word are spare
  logic [1:0]       cnt_rsp_valid_q;
  logic [1:0][59:0] cnt_rsp_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid_q     <= 2'b00;
      tok_rsp_valid_q <= 2'b00;
      cnt_rsp_valid_q <= 2'b00;
    end else begin
      blk_valid_q     <= blk_valid;
      tok_rsp_valid_q <= tok_rsp_valid;
      cnt_rsp_valid_q <= cnt_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    blk_half_q       <= blk_half;
    blk_tokens_q     <= blk_tokens;
    blk_final_q      <= blk_final;
    blk_tag_q        <= blk_tag;
    blk_tile_bytes_q <= blk_tile_bytes;
    tok_rsp_data_q   <= {tok_rsp_data[1][38:6], tok_rsp_data[0][38:6]};
    cnt_rsp_data_q   <= cnt_rsp_data;
  end

  // BLOCK INTAKE
  // A taken block still shows valid in the port register for two cycles, so its engine is
  // masked for that long.
  logic [1:0] taken_recent;
  logic [1:0] offered;
  logic       older_one;                 // engine 1's block arrived first
  logic       build_idle;
  logic       take;
  logic       take_engine;

  assign offered     = blk_valid_q & ~blk_ready & ~taken_recent;
  assign take_engine = (offered == 2'b11) ? older_one : offered[1];
  assign take        = build_idle && offered != 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_ready    <= 2'b00;
      taken_recent <= 2'b00;
      older_one    <= 1'b0;
    end else begin
      blk_ready    <= {take && take_engine, take && !take_engine};
      taken_recent <= blk_ready;
      if (take && offered == 2'b11) begin
        older_one <= !take_engine;
      end else if (offered == 2'b10) begin
        older_one <= 1'b1;
      end else if (offered == 2'b01) begin
        older_one <= 1'b0;
      end else if (offered == 2'b00 && blk_valid_q == 2'b00) begin
        older_one <= 1'b0;
      end
    end
  end

  // BLOCK INFORMATION
  logic        build_engine;
  logic        build_half;
  logic [10:0] build_tokens;
  logic        build_final;
  logic [7:0]  build_tag;
  logic [16:0] build_tile_bytes;
  logic        emit_engine;
  logic        emit_half;
  logic [10:0] emit_tokens;
  logic        emit_final;
  logic [16:0] emit_tile_bytes;

  // The engine selects are reset because they steer the request valids.
  always_ff @(posedge clk) begin
    if (rst) begin
      build_engine <= 1'b0;
    end else if (take) begin
      build_engine <= take_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      build_half       <= blk_half_q[take_engine];
      build_tokens     <= blk_tokens_q[take_engine];
      build_final      <= blk_final_q[take_engine];
      build_tag        <= blk_tag_q[take_engine];
      build_tile_bytes <= blk_tile_bytes_q[take_engine];
    end
  end

  // CODE LENGTHS
  logic              built;
  logic              emit_take;
  logic              lengths_busy;
  logic              count_issue_valid;
  logic              count_issue_ready;
  logic [6:0]        count_issue_addr;
  logic [1:0]        count_release;
  logic              build_release;
  logic              huff_start;
  logic [8:0]        huff_symbols;
  logic [3:0]        huff_max_length;
  logic              huff_load_valid;
  logic              huff_load_ready;
  logic [11:0]       huff_load_count;
  logic              huff_done;
  logic              huff_length_enable;
  logic              huff_length_valid;
  logic [8:0]        huff_length_symbol;
  logic [3:0]        huff_length_value;
  logic [15:1][8:0]  huff_levels;
  logic [29:0][3:0]  length_lengths;
  logic [29:0][3:0]  distance_lengths;
  logic [18:0][3:0]  item_lengths;
  logic [15:1][8:0]  literal_levels;
  logic [15:1][8:0]  distance_levels;
  logic [15:1][8:0]  item_levels;
  logic [1:0]        read_kind;
  logic [8:0]        read_symbol;
  logic [3:0]        read_length;
  logic [4:0]        hlit;
  logic [4:0]        hdist;
  logic [3:0]        hclen;

  moco_backend_build u_build (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .start              (take),
    .half               (build_half),
    .idle               (build_idle),
    .built              (built),
    .take               (emit_take),
    .lengths_free       (!lengths_busy),
    .cnt_req_valid      (count_issue_valid),
    .cnt_req_ready      (count_issue_ready),
    .cnt_req_addr       (count_issue_addr),
    .cnt_rsp_valid      (cnt_rsp_valid_q[build_engine]),
    .cnt_rsp_data       (cnt_rsp_data_q[build_engine]),
    .cnt_release        (build_release),
    .huff_start         (huff_start),
    .huff_symbols       (huff_symbols),
    .huff_max_length    (huff_max_length),
    .huff_load_valid    (huff_load_valid),
    .huff_load_ready    (huff_load_ready),
    .huff_load_count    (huff_load_count),
    .huff_done          (huff_done),
    .huff_length_enable (huff_length_enable),
    .huff_length_valid  (huff_length_valid),
    .huff_length_symbol (huff_length_symbol),
    .huff_length_value  (huff_length_value),
    .huff_levels        (huff_levels),
    .read_kind          (read_kind),
    .read_symbol        (read_symbol),
    .read_length        (read_length),
    .length_lengths     (length_lengths),
    .distance_lengths   (distance_lengths),
    .item_lengths       (item_lengths),
    .literal_levels     (literal_levels),
    .distance_levels    (distance_levels),
    .item_levels        (item_levels),
    .hlit               (hlit),
    .hdist              (hdist),
    .hclen              (hclen)
  );

  moco_huff_build u_huff_build (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .start         (huff_start),
    .symbols       (huff_symbols),
    .max_length    (huff_max_length),
    .load_valid    (huff_load_valid),
    .load_ready    (huff_load_ready),
    .load_count    (huff_load_count),
    .length_enable (huff_length_enable),
    .length_valid  (huff_length_valid),
    .length_symbol (huff_length_symbol),
    .length_value  (huff_length_value),
    .length_levels (huff_levels),
    .done          (huff_done)
  );

  // COUNT AND TOKEN REQUEST REGISTERS
  logic        token_issue_valid;
  logic        token_issue_ready;
  logic [10:0] token_issue_addr;
  logic [1:0]  token_release;

  assign count_issue_ready = !cnt_req_valid[build_engine] || cnt_req_ready[build_engine];
  assign token_issue_ready = !tok_req_valid[emit_engine] || tok_req_ready[emit_engine];

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (rst) begin
        cnt_req_valid[engine] <= 1'b0;
        tok_req_valid[engine] <= 1'b0;
      end else begin
        if (build_engine == 1'(engine) && count_issue_ready) begin
          cnt_req_valid[engine] <= count_issue_valid;
        end else if (cnt_req_ready[engine]) begin
          cnt_req_valid[engine] <= 1'b0;
        end
        if (emit_engine == 1'(engine) && token_issue_ready) begin
          tok_req_valid[engine] <= token_issue_valid;
        end else if (tok_req_ready[engine]) begin
          tok_req_valid[engine] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (build_engine == 1'(engine) && count_issue_valid && count_issue_ready) begin
        cnt_req_addr[engine] <= count_issue_addr;
      end
      if (emit_engine == 1'(engine) && token_issue_valid && token_issue_ready) begin
        tok_req_addr[engine] <= token_issue_addr;
      end
    end
  end

  assign count_release = {build_release && build_engine, build_release && !build_engine};

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_release <= 2'b00;
      tok_release <= 2'b00;
    end else begin
      cnt_release <= count_release;
      tok_release <= token_release;
    end
  end

  // EMIT SEQUENCE
  typedef enum logic [2:0] {E_IDLE, E_START, E_HEADER, E_WAIT, E_SYMBOLS, E_END} emit_t;

  emit_t       emit_state;
  logic [1:0]  tile_open;
  logic        header_start;
  logic        header_done;
  logic        table_done;
  logic        items_ready;
  logic        symbols_start;
  logic        symbols_done;
  logic        symbol_release;
  logic        top_op_valid;
  logic [47:0] top_op_value;
  logic        op_ready;

  assign emit_take     = emit_state == E_IDLE && built;
  assign token_release = {symbol_release && emit_engine, symbol_release && !emit_engine};

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_state    <= E_IDLE;
      emit_engine   <= 1'b0;
      tile_open     <= 2'b00;
      lengths_busy  <= 1'b0;
      header_start  <= 1'b0;
      symbols_start <= 1'b0;
      top_op_valid  <= 1'b0;
      ev_block_done <= 1'b0;
    end else begin
      header_start  <= 1'b0;
      symbols_start <= 1'b0;
      ev_block_done <= 1'b0;
      if (op_ready && (emit_state == E_START || emit_state == E_END)) begin
        top_op_valid <= 1'b0;
      end
      case (emit_state)
        E_IDLE: begin
          if (built) begin
            emit_state      <= E_START;
            lengths_busy    <= 1'b1;
            emit_engine     <= build_engine;
            emit_half       <= build_half;
            emit_tokens     <= build_tokens;
            emit_final      <= build_final;
            emit_tile_bytes <= build_tile_bytes;
            top_op_valid    <= !tile_open[build_engine];
            top_op_value    <= 48'(build_tag);
          end
        end
        E_START: begin
          if (!top_op_valid || op_ready) begin
            emit_state                <= E_HEADER;
            header_start              <= 1'b1;
            tile_open[emit_engine]    <= 1'b1;
          end
        end
        E_HEADER: emit_state <= E_WAIT;
        E_WAIT: begin
          if (header_done && table_done) begin
            emit_state    <= E_SYMBOLS;
            lengths_busy  <= 1'b0;
            symbols_start <= 1'b1;
          end
        end
        E_SYMBOLS: begin
          if (symbols_done && !symbols_start) begin
            emit_state    <= E_END;
            ev_block_done <= 1'b1;
            top_op_valid  <= emit_final;
            top_op_value  <= 48'(emit_tile_bytes);
          end
        end
        E_END: begin
          if (!top_op_valid || op_ready) begin
            emit_state <= E_IDLE;
            if (emit_final) begin
              tile_open[emit_engine] <= 1'b0;
            end
          end
        end
        default: emit_state <= E_IDLE;
      endcase
    end
  end

  // HEADER AND CODE TABLE
  logic              header_op_valid;
  logic [1:0]        header_op_kind;
  logic [4:0]        header_op_lane;
  logic [47:0]       header_op_value;
  logic [5:0]        header_op_width;
  logic [4:0]        header_op_used;
  logic [18:0][6:0]  item_codes;
  logic [29:0][18:0] length_codes;
  logic [29:0][18:0] distance_codes;
  logic              table_wen;
  logic [6:0]        table_waddr;
  logic [63:0]       table_wdata;
  logic              table_ren;
  logic [6:0]        table_raddr;
  logic [7:0]        table_words;
  logic              header_ren;
  logic [6:0]        header_raddr;
  logic              symbols_ren;
  logic [6:0]        symbols_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       table_rdata;      // bits 63:38 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  moco_header u_header (
    .clk              (clk),
    .rst              (rst),
    .start            (header_start),
    .final_block      (emit_final),
    .hlit             (hlit),
    .hdist            (hdist),
    .hclen            (hclen),
    .length_lengths   (length_lengths),
    .distance_lengths (distance_lengths),
    .table_words      (table_words),
    .table_ren        (header_ren),
    .table_raddr      (header_raddr),
    .table_lengths    ({table_rdata[37:34], table_rdata[18:15]}),
    .item_lengths     (item_lengths),
    .item_codes       (item_codes),
    .items_ready      (items_ready),
    .done             (header_done),
    .op_valid         (header_op_valid),
    .op_ready         (op_ready && emit_state == E_WAIT),
    .op_kind          (header_op_kind),
    .op_lane          (header_op_lane),
    .op_value         (header_op_value),
    .op_width         (header_op_width),
    .op_used          (header_op_used)
  );

  moco_backend_table u_table (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .start            (header_start),
    .read_kind        (read_kind),
    .read_symbol      (read_symbol),
    .read_length      (read_length),
    .literal_levels   (literal_levels),
    .distance_levels  (distance_levels),
    .item_levels      (item_levels),
    .items_ready      (items_ready),
    .done             (table_done),
    .table_words      (table_words),
    .table_wen        (table_wen),
    .table_waddr      (table_waddr),
    .table_wdata      (table_wdata),
    .item_codes       (item_codes),
    .length_codes     (length_codes),
    .distance_codes   (distance_codes)
  );

  // The header reads literal lengths back before the symbols start, so the two never meet.
  assign table_ren   = symbols_ren || header_ren;
  assign table_raddr = header_ren ? header_raddr : symbols_raddr;

  moco_sram_128x64 u_code_table (
    .clk   (clk),
    .ren   (table_ren),
    .raddr (table_raddr),
    .rdata (table_rdata),
    .wen   (table_wen),
    .waddr (table_waddr),
    .wdata (table_wdata)
  );

  // SYMBOLS
  logic        symbol_op_valid;
  logic [1:0]  symbol_op_kind;
  logic [4:0]  symbol_op_lane;
  logic [47:0] symbol_op_value;
  logic [5:0]  symbol_op_width;
  logic [4:0]  symbol_op_used;
  logic [4:0]  symbol_op_later;
  logic        symbol_op_last;

  moco_backend_symbols u_symbols (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .start          (symbols_start),
    .half           (emit_half),
    .tokens         (emit_tokens),
    .final_block    (emit_final),
    .done           (symbols_done),
    .tok_req_valid  (token_issue_valid),
    .tok_req_ready  (token_issue_ready),
    .tok_req_addr   (token_issue_addr),
    .tok_rsp_valid  (tok_rsp_valid_q[emit_engine]),
    .tok_rsp_data   ({tok_rsp_data_q[emit_engine], 6'd0}),
    .tok_release    (symbol_release),
    .table_ren      (symbols_ren),
    .table_raddr    (symbols_raddr),
    .table_rdata    (table_rdata[37:0]),
    .length_codes   (length_codes),
    .distance_codes (distance_codes),
    .op_valid       (symbol_op_valid),
    .op_ready       (op_ready && emit_state == E_SYMBOLS),
    .op_kind        (symbol_op_kind),
    .op_lane        (symbol_op_lane),
    .op_value       (symbol_op_value),
    .op_width       (symbol_op_width),
    .op_used        (symbol_op_used),
    .op_later       (symbol_op_later),
    .op_last        (symbol_op_last)
  );

  // PACKER
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [4:0]  op_lane;
  logic [47:0] op_value;
  logic [5:0]  op_width;
  logic [4:0]  op_used;
  logic [4:0]  op_later;
  logic        op_last;

  always_comb begin
    op_valid = 1'b0;
    op_kind  = symbol_op_kind;
    op_lane  = symbol_op_lane;
    op_value = symbol_op_value;
    op_width = symbol_op_width;
    op_used  = symbol_op_used;
    op_later = symbol_op_later;
    op_last  = symbol_op_last;
    case (emit_state)
      E_START, E_END: begin
        op_valid = top_op_valid;
        op_kind  = (emit_state == E_END) ? OP_END : OP_START;
        op_value = top_op_value;
      end
      E_WAIT: begin
        op_valid = header_op_valid;
        op_kind  = header_op_kind;
        op_lane  = header_op_lane;
        op_value = header_op_value;
        op_width = header_op_width;
        op_used  = header_op_used;
        op_later = 5'd0;
        op_last  = 1'b0;
      end
      E_SYMBOLS: op_valid = symbol_op_valid;
      default: op_valid = 1'b0;
    endcase
  end

  logic [1:0]       word_valid;
  logic [1:0]       word_ready;
  logic [1:0][31:0] word_data;
  logic [1:0]       word_last;
  logic [1:0][16:0] word_len;
  logic [1:0]       word_raw;
  logic [1:0][7:0]  word_tag;

  // OPERATION SLICE
  // The packer's ready depends on its whole lane update, and the header's
  // and the symbol reader's next addresses depend on that ready. The slice
  // gives them a registered ready and moves every operation one cycle later.
  logic        packer_op_valid;
  logic        packer_op_ready;
  logic        packer_op_context;
  logic [1:0]  packer_op_kind;
  logic [4:0]  packer_op_lane;
  logic [47:0] packer_op_value;
  logic [5:0]  packer_op_width;
  logic [4:0]  packer_op_used;
  logic [4:0]  packer_op_later;
  logic        packer_op_last;

  moco_op_skid #(
    .WIDTH (73)
  ) u_op_skid (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (op_valid),
    .in_ready  (op_ready),
    .in_data   ({emit_engine, op_kind, op_lane, op_value, op_width, op_used, op_later, op_last}),
    .out_valid (packer_op_valid),
    .out_ready (packer_op_ready),
    .out_data  ({packer_op_context, packer_op_kind, packer_op_lane, packer_op_value, packer_op_width,
                 packer_op_used, packer_op_later, packer_op_last})
  );

  moco_packer u_packer (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .op_valid   (packer_op_valid),
    .op_ready   (packer_op_ready),
    .op_context (packer_op_context),
    .op_kind    (packer_op_kind),
    .op_lane    (packer_op_lane),
    .op_value   (packer_op_value),
    .op_width   (packer_op_width),
    .op_used    (packer_op_used),
    .op_later   (packer_op_later),
    .op_last    (packer_op_last),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_len   (word_len),
    .word_raw   (word_raw),
    .word_tag   (word_tag)
  );

  moco_out_stage u_out_stage (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_len     (word_len),
    .word_raw     (word_raw),
    .word_tag     (word_tag),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_tag      (out_tag),
    .out_len      (out_len),
    .out_raw      (out_raw),
    .ev_tile_done (ev_tile_done),
    .ev_raw_tile  (ev_raw_tile),
    .ev_out_valid (ev_out_valid),
    .ev_out_bytes (ev_out_bytes)
  );

endmodule
