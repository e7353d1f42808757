// Unit testbench of moco_backend against model/backend.py, with two stand-in engines.
module tb_backend;

  localparam int MAX_BLOCK_WORDS = 40000;
  localparam int MAX_EXPECT      = 20000;
  localparam int TIMEOUT         = 3000000;

  bit   fast = $test$plusargs("fast");   // no engine or output stalls, for the cycle figures
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.625 clk = !clk;

  logic             test_mode = 1'b0;
  logic [1:0]       blk_valid;
  logic [1:0]       blk_ready;
  logic [1:0]       blk_half;
  logic [1:0][10:0] blk_tokens;
  logic [1:0]       blk_final;
  logic [1:0][7:0]  blk_tag;
  logic [1:0][16:0] blk_tile_bytes;
  logic [1:0]       tok_req_valid;
  logic [1:0]       tok_req_ready;
  logic [1:0][10:0] tok_req_addr;
  logic [1:0]       tok_rsp_valid;
  logic [1:0][38:0] tok_rsp_data;
  logic [1:0]       cnt_req_valid;
  logic [1:0]       cnt_req_ready;
  logic [1:0][6:0]  cnt_req_addr;
  logic [1:0]       cnt_rsp_valid;
  logic [1:0][59:0] cnt_rsp_data;
  logic [1:0]       cnt_release;
  logic [1:0]       tok_release;
  logic             out_valid;
  logic             out_ready;
  logic [127:0]     out_data;
  logic             out_last;
  logic [7:0]       out_tag;
  logic [16:0]      out_len;
  logic             out_raw;
  logic [1:0]       ev_tile_done;
  logic [1:0]       ev_raw_tile;
  logic [1:0]       ev_out_valid;
  logic [4:0]       ev_out_bytes;
  logic             ev_block_done;

  moco_backend dut (.*);

  // CASE FILES
  logic [39:0] block_words [MAX_BLOCK_WORDS];
  logic [31:0] expect_words [MAX_EXPECT];
  int          expect_start [256];
  int          expect_len [256];
  bit          expect_raw [256];
  int          tile_count;
  int          block_count;

  initial begin
    int    position;
    string blocks_file;
    string expect_file;
    if (!$value$plusargs("blocks=%s", blocks_file)) blocks_file = "../../cases/backend_blocks.hex";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "../../cases/backend_expect.hex";
    $readmemh(blocks_file, block_words);
    $readmemh(expect_file, expect_words);
    position   = 0;
    tile_count = 0;
    if ($isunknown(expect_words[0]) || $isunknown(block_words[0])) $fatal(1, "case files %s and %s not read", blocks_file, expect_file);
    while (expect_words[position] != 32'hFFFF_FFFF) begin
      expect_start[expect_words[position][24:17]] = position + 1;
      expect_len[expect_words[position][24:17]]   = int'(expect_words[position][16:0]);
      expect_raw[expect_words[position][24:17]]   = expect_words[position][25];
      position += 1 + int'(expect_words[position][16:0]) / 4;
      tile_count++;
    end
    block_count = 0;
    position    = 0;
    while (block_words[position] != 40'hFF_FFFF_FFFF) begin
      position += 1 + int'(block_words[position][10:0]);
      block_count++;
    end
    $display("tb_backend: %0d tiles, %0d blocks", tile_count, block_count);
  end

  // STAND-IN ENGINES
  logic [38:0] token_memory [2][2048];
  logic [11:0] count_memory [2][2][320];
  int          unreleased [2];
  int          blocks_taken;

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    int          token_queue_data [$];
    int          token_queue_due [$];
    logic [38:0] token_queue_word [$];
    logic [59:0] count_queue_word [$];
    int          count_queue_due [$];
    int          cycle;
    int          token_outstanding;
    int          count_outstanding;

    // blocks of this engine, in file order
    initial begin
      int position;
      int half;
      blk_valid[engine] = 1'b0;
      unreleased[engine] = 0;
      half = 0;
      position = 0;
      wait (!rst);
      while (block_words[position] != 40'hFF_FFFF_FFFF) begin
        if (block_words[position][37] == 1'(engine)) begin
          while (unreleased[engine] >= 2) @(posedge clk);
          for (int symbol = 0; symbol < 320; symbol++) count_memory[engine][half][symbol] = 12'd0;
          for (int index = 0; index < int'(block_words[position][10:0]); index++) begin
            logic [38:0] token;
            token = block_words[position + 1 + index][38:0];
            token_memory[engine][half * 1024 + index] = token;
            count_memory[engine][half][token[37:29]]++;
            if (token[38]) count_memory[engine][half][288 + token[23:19]]++;
          end
          if (!fast) repeat ($urandom_range(0, 40)) @(posedge clk);
          blk_valid[engine]      <= 1'b1;
          blk_half[engine]       <= 1'(half);
          blk_tokens[engine]     <= block_words[position][10:0];
          blk_final[engine]      <= block_words[position][36];
          blk_tag[engine]        <= block_words[position][35:28];
          blk_tile_bytes[engine] <= block_words[position][27:11];
          @(posedge clk);
          while (!blk_ready[engine]) @(posedge clk);
          blk_valid[engine] <= 1'b0;
          unreleased[engine]++;
          blocks_taken++;
          half = 1 - half;
        end
        position += 1 + int'(block_words[position][10:0]);
      end
    end

    always @(posedge clk) begin
      if (tok_release[engine]) unreleased[engine]--;
    end

    // token and count ports with random latency, answered in order
    always @(posedge clk) begin
      cycle <= cycle + 1;
      if (rst) begin
        cycle                 <= 0;
        tok_req_ready[engine] <= 1'b0;
        tok_rsp_valid[engine] <= 1'b0;
        cnt_req_ready[engine] <= 1'b0;
        cnt_rsp_valid[engine] <= 1'b0;
        token_outstanding = 0;
        count_outstanding = 0;
      end else begin
        if (tok_req_valid[engine] && tok_req_ready[engine]) begin
          int due;
          due = cycle + (fast ? 1 : $urandom_range(1, 6));
          if (token_queue_due.size() != 0 && due <= token_queue_due[$]) due = token_queue_due[$] + 1;
          token_queue_word.push_back(token_memory[engine][tok_req_addr[engine]]);
          token_queue_due.push_back(due);
          token_outstanding++;
          if (token_outstanding > 4) $fatal(1, "engine %0d: more than four token requests outstanding", engine);
        end
        if (cnt_req_valid[engine] && cnt_req_ready[engine]) begin
          int due;
          logic [59:0] word;
          due = cycle + (fast ? 1 : $urandom_range(1, 6));
          if (count_queue_due.size() != 0 && due <= count_queue_due[$]) due = count_queue_due[$] + 1;
          for (int lane = 0; lane < 5; lane++) begin
            word[12 * lane +: 12] = (64 * lane + int'(cnt_req_addr[engine][5:0]) < 320)
                                    ? count_memory[engine][cnt_req_addr[engine][6]][64 * lane + int'(cnt_req_addr[engine][5:0])] : 12'd0;
          end
          word[59:0] = word;
          count_queue_word.push_back(word);
          count_queue_due.push_back(due);
          count_outstanding++;
          if (count_outstanding > 4) $fatal(1, "engine %0d: more than four count requests outstanding", engine);
        end
        tok_req_ready[engine] <= fast || $urandom_range(0, 9) < 7;
        cnt_req_ready[engine] <= fast || $urandom_range(0, 9) < 7;
        tok_rsp_valid[engine] <= 1'b0;
        cnt_rsp_valid[engine] <= 1'b0;
        if (token_queue_due.size() != 0 && token_queue_due[0] <= cycle) begin
          tok_rsp_valid[engine] <= 1'b1;
          tok_rsp_data[engine]  <= token_queue_word.pop_front();
          void'(token_queue_due.pop_front());
          token_outstanding--;
        end
        if (count_queue_due.size() != 0 && count_queue_due[0] <= cycle) begin
          cnt_rsp_valid[engine] <= 1'b1;
          cnt_rsp_data[engine]  <= count_queue_word.pop_front();
          void'(count_queue_due.pop_front());
          count_outstanding--;
        end
      end
    end
  end

  // OUTPUT CHECK
  int words_seen [256];
  int tiles_done;
  int errors;
  int event_tiles;
  int event_bytes;
  int beat_bytes;
  int blocks_done;
  int cycles;
  int last_block_cycle;

  always @(posedge clk) begin
    if (rst) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= fast || $urandom_range(0, 9) < 8;
      cycles++;
      if (ev_tile_done != 2'b00) event_tiles++;
      if (ev_out_valid != 2'b00) event_bytes += int'(ev_out_bytes);
      if (ev_block_done) begin
        if (fast) $display("block %0d done at cycle %0d, %0d cycles after the previous", blocks_done, cycles, cycles - last_block_cycle);
        last_block_cycle = cycles;
        blocks_done++;
      end
      if (out_valid && out_ready) begin
        int tag;
        int count;
        tag   = int'(out_tag);
        count = out_last ? expect_len[tag] / 4 - words_seen[tag] : 4;
        if (count < 1 || count > 4) begin
          $display("ERROR tile %0d: beat with %0d words, out_last %0d", tag, count, out_last);
          errors++;
          count = 4;
        end
        for (int word = 0; word < 4; word++) begin
          logic [31:0] want;
          want = (word < count) ? expect_words[expect_start[tag] + words_seen[tag] + word] : 32'd0;
          if (out_data[32 * word +: 32] !== want) begin
            if (errors < 10) $display("ERROR tile %0d word %0d: got %08x, expected %08x", tag, words_seen[tag] + word, out_data[32 * word +: 32], want);
            errors++;
          end
        end
        words_seen[tag] += count;
        if (out_last) begin
          if (int'(out_len) != expect_len[tag] || out_raw != expect_raw[tag]) begin
            $display("ERROR tile %0d: out_len %0d out_raw %0d, expected %0d and %0d", tag, out_len, out_raw, expect_len[tag], expect_raw[tag]);
            errors++;
          end
          $display("tile %0d done at cycle %0d: out_len %0d, out_raw %0d", tag, cycles, out_len, out_raw);
          tiles_done++;
        end
      end
    end
  end

  initial begin
    blocks_taken = 0;
    tiles_done   = 0;
    errors       = 0;
    cycles       = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    while (tiles_done < tile_count && cycles < TIMEOUT) @(posedge clk);
    repeat (5) @(posedge clk);
    if (tiles_done < tile_count) begin
      $display("ERROR timeout after %0d cycles, %0d of %0d tiles done, %0d blocks taken", cycles, tiles_done, tile_count, blocks_taken);
      errors++;
    end
    if (event_tiles != tile_count) begin
      $display("ERROR ev_tile_done counted %0d tiles", event_tiles);
      errors++;
    end
    begin
      int total;
      total = 0;
      for (int tag = 0; tag < 256; tag++) total += expect_len[tag];
      if (event_bytes != total) begin
        $display("ERROR ev_out_bytes sum %0d, expected %0d", event_bytes, total);
        errors++;
      end
    end
    if (blocks_done != block_count) begin
      $display("ERROR ev_block_done counted %0d blocks, expected %0d", blocks_done, block_count);
      errors++;
    end
    $display("FIGURE backend_cycles %0d", cycles);
    $display("FIGURE backend_cycles_per_block %0d", cycles / block_count);
    if (errors == 0) $display("PASS tb_backend");
    else $display("FAIL tb_backend: %0d errors", errors);
    $finish;
  end

endmodule
