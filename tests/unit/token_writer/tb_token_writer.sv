// Unit testbench of moco_token_writer with a reference of every token word and count.
module tb_token_writer;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        rst;
  logic        tw_valid;
  logic        tw_ready;
  logic        tw_match;
  logic [7:0]  tw_literal;
  logic [8:0]  tw_length;
  logic [12:0] tw_distance;
  logic        tw_tile_end;
  logic [7:0]  tw_tag;
  logic [16:0] tw_tile_bytes;
  logic        blk_valid;
  logic        blk_ready;
  logic        blk_half;
  logic [10:0] blk_tokens;
  logic        blk_final;
  logic [7:0]  blk_tag;
  logic [16:0] blk_tile_bytes;
  logic        tok_req_valid;
  logic        tok_req_ready;
  logic [10:0] tok_req_addr;
  logic        tok_rsp_valid;
  logic [38:0] tok_rsp_data;
  logic        cnt_req_valid;
  logic        cnt_req_ready;
  logic [6:0]  cnt_req_addr;
  logic        bench_cnt_valid;
  logic [6:0]  bench_cnt_addr;
  logic        peek_valid = 1'b0;
  logic [6:0]  peek_addr;
  logic        cnt_rsp_valid;
  logic [59:0] cnt_rsp_data;
  logic        cnt_release;
  logic        tok_release;

  always #5 clk = ~clk;

  moco_token_writer dut (.*);

  assign cnt_req_valid = bench_cnt_valid || peek_valid;
  assign cnt_req_addr  = bench_cnt_valid ? bench_cnt_addr : peek_addr;

  // REFERENCE TABLES
  // Base values of the length and distance codes of RFC 1951, section 3.2.5.
  int length_base [29] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
                           35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258};
  int length_bits [29] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                           3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0};
  int distance_base [30] = '{1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                             8193, 12289, 16385, 24577};

  class Block;
    logic [38:0] words[$];
    int          counts[320];
    bit          last;
    logic [7:0]  tag;
    logic [16:0] tile_bytes;
    bit          half;
    int          last_count_word;  // count word of the last increment
    int          count_order[$];
    int          token_order[$];
  endclass

  class Token;
    bit          match;
    logic [7:0]  literal;
    int          length;
    int          distance;
    bit          tile_end;
    logic [7:0]  tag;
    logic [16:0] tile_bytes;
  endclass

  function automatic logic [38:0] expected_word(Token token, output int litlen, output int distance_code);
    logic [38:0] word;
    int code;
    word   = '0;
    litlen = token.literal;
    distance_code   = -1;
    if (token.match) begin
      code = 0;
      for (int i = 0; i < 29; i++) begin
        if (length_base[i] <= token.length) code = i;
      end
      litlen          = 257 + code;
      word[38]        = 1'b1;
      word[28:24]     = 5'(token.length - length_base[code]);
      if (length_bits[code] == 0 && token.length != length_base[code]) begin
        $display("ERROR bench length table at %0d", token.length);
      end
      code = 0;
      for (int i = 0; i < 30; i++) begin
        if (distance_base[i] <= token.distance) code = i;
      end
      distance_code        = code;
      word[23:19] = 5'(code);
      word[18:6]  = 13'(token.distance - distance_base[code]);
    end
    word[37:29] = 9'(litlen);
    return word;
  endfunction

  // SETTINGS OF THE CURRENT PHASE
  int source_percent;        // chance of a new token in a cycle
  int request_percent;       // chance of a new back-end request in a cycle
  int outstanding_limit;     // 1 to 4
  int blk_ready_percent;
  int release_min;
  int release_max;
  int ready_mode;            // 0 random, 1 held low for runs, 2 one-cycle pulses from a registered blk_valid
  int hold_max;              // longest low run in mode 1

  // COUNTERS
  int    errors = 0;
  longint cycle = 0;
  int    tokens_sent = 0;
  int    blocks_checked = 0;
  int    full_blocks = 0;
  int    one_token_blocks = 0;
  int    words_checked = 0;
  int    count_words_checked = 0;
  int    stall_cycles = 0;
  int    both_halves_full_cycles = 0;
  int    latency_min = 1000;
  int    token_latency_max = 0;
  int    count_latency_max = 0;
  int    peeks_checked = 0;
  int    closes_while_waiting = 0;
  int    releases_while_waiting = 0;
  int    closes_at_take = 0;
  longint last_progress = 0;
  int    cycles_after_reset;
  int    first_ready;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // SOURCE
  Token source[$];
  Block current;
  Block expected[$];
  bit   fill_half;

  // BACK END
  Block count_blocks[$];
  Block token_blocks[$];
  int   count_next;            // next count word to request
  int   count_received;
  int   count_release_wait;    // cycles until cnt_release, -1 while reading
  int   token_next;
  int   token_received;
  int   token_release_wait;
  int   count_pending[$];
  Block count_pending_block[$];
  bit   count_pending_peek[$];
  int   token_pending[$];
  longint count_issue_cycle[$];
  longint token_issue_cycle[$];
  bit   bench_reset;
  bit   peek_done;             // the offered block has had its early read
  Block peek_block;
  int   ready_run;             // cycles left in the current blk_ready run (mode 1)
  bit   run_ready;
  bit   offer_close;           // the token on tw_* closes its block
  bit   seen_valid;            // registered blk_valid (mode 2)
  bit   taken_recent;

  // Longest wait of a back-end read from acceptance to response. A queued read gets its port at most
  // nine cycles after it reaches the head of its queue. The entry behind it was accepted at least one
  // cycle later, and the response follows the port cycle by three cycles.
  localparam int READ_WAIT_LIMIT = 2 * 9 - 1 + 3;

  function automatic int random_release();
    return int'($urandom_range(release_max, release_min));
  endfunction

  // blk_ready for the next cycle
  function automatic bit next_blk_ready();
    bit ready;
    case (ready_mode)
      1: begin
        // Runs of low and high, with a chance of a one-cycle pulse that meets a block close.
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          run_ready = !run_ready;
          ready_run = run_ready ? int'($urandom_range(1)) : int'($urandom_range(hold_max));
        end
        ready = run_ready || (offer_close && $urandom_range(1) == 1);
      end
      2: begin
        // Like a back end that registers blk_valid and masks its engine for two cycles after a take.
        ready        = seen_valid && !blk_ready && !taken_recent && ($urandom_range(99) < blk_ready_percent);
        taken_recent = blk_ready;
        seen_valid   = blk_valid;
      end
      default: ready = ($urandom_range(99) < blk_ready_percent);
    endcase
    return ready;
  endfunction

  task automatic restart_reference();
    source.delete();
    expected.delete();
    count_blocks.delete();
    token_blocks.delete();
    count_pending.delete();
    count_pending_block.delete();
    count_pending_peek.delete();
    token_pending.delete();
    count_issue_cycle.delete();
    token_issue_cycle.delete();
    current            = new;
    fill_half          = 1'b0;
    count_next         = 0;
    count_received     = 0;
    count_release_wait = -1;
    token_next         = 0;
    token_received     = 0;
    token_release_wait = -1;
    peek_done          = 1'b0;
    ready_run          = 0;
    run_ready          = 1'b0;
    offer_close        = 1'b0;
    seen_valid         = 1'b0;
    taken_recent       = 1'b0;
  endtask

  initial begin
    restart_reference();
    bench_reset = 1'b1;
  end

  // Count word w of a block: lane l holds counter 64 l + w.
  function automatic logic [59:0] expected_counts(Block block, int word);
    logic [59:0] value;
    value = '0;
    for (int lane = 0; lane < 5; lane++) begin
      if (64 * lane + word < 320) value[12*lane +: 12] = 12'(block.counts[64 * lane + word]);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    int  litlen;
    int  distance_code;
    Token token;
    Block block;
    bit  count_taken;
    bit  token_taken;
    bit  closed_now;
    bit  took_block;

    cycle <= cycle + 1;

    // FIRST READY AFTER RESET
    if (rst || bench_reset) begin
      cycles_after_reset <= 0;
      first_ready        <= -1;
    end else begin
      cycles_after_reset <= cycles_after_reset + 1;
      if (tw_ready && first_ready < 0) first_ready <= cycles_after_reset;
    end

    if (rst || bench_reset) begin
      tw_valid        <= 1'b0;
      blk_ready       <= 1'b0;
      tok_req_valid   <= 1'b0;
      bench_cnt_valid <= 1'b0;
      tok_release     <= 1'b0;
      cnt_release     <= 1'b0;
    end else begin

      // ACCEPTED TOKEN
      closed_now = tw_valid && tw_ready && (tw_tile_end || current.words.size() == 1023);
      if (tw_valid && tw_ready) begin
        token = source.pop_front();
        current.words.push_back(expected_word(token, litlen, distance_code));
        current.counts[litlen]++;
        if (distance_code >= 0) current.counts[288 + distance_code]++;
        current.last_count_word = (distance_code >= 0) ? 32 + distance_code : litlen % 64;
        tokens_sent++;
        last_progress = cycle;
        if (current.words.size() == 1024 || token.tile_end) begin
          current.last       = token.tile_end;
          current.tag        = token.tag;
          current.tile_bytes = token.tile_bytes;
          current.half       = fill_half;
          fill_half          = !fill_half;
          expected.push_back(current);
          current = new;
        end
      end
      if (tw_valid && !tw_ready) stall_cycles++;

      // NEXT TOKEN
      if (!(tw_valid && !tw_ready)) begin
        if (source.size() != 0 && $urandom_range(99) < source_percent) begin
          token = source[0];
          tw_valid      <= 1'b1;
          tw_match      <= token.match;
          tw_literal    <= token.literal;
          tw_length     <= 9'(token.length);
          tw_distance   <= 13'(token.distance);
          tw_tile_end   <= token.tile_end;
          tw_tag        <= token.tag;
          tw_tile_bytes <= token.tile_bytes;
          offer_close   = token.tile_end || current.words.size() == 1023;
        end else begin
          offer_close = 1'b0;
          tw_valid    <= 1'b0;
          tw_match    <= 1'($urandom);
          tw_length   <= 9'($urandom);
          tw_distance <= 13'($urandom);
          tw_tile_end <= 1'($urandom);
        end
      end

      // BLOCK HANDSHAKE
      took_block = blk_valid && blk_ready;
      if (closed_now && blk_valid && !blk_ready) closes_while_waiting++;
      if (closed_now && took_block) closes_at_take++;
      if ((tok_release || cnt_release) && blk_valid && !blk_ready) releases_while_waiting++;
      if (took_block) begin
        if (expected.size() == 0) begin
          fail("block offered that was never closed");
        end else begin
          block = expected.pop_front();
          if (blk_half != block.half) fail($sformatf("blk_half %0d, expected %0d", blk_half, block.half));
          if (int'(blk_tokens) != block.words.size()) fail($sformatf("blk_tokens %0d, expected %0d", blk_tokens, block.words.size()));
          if (blk_final != block.last) fail($sformatf("blk_final %0d, expected %0d", blk_final, block.last));
          if (blk_tag != block.tag) fail($sformatf("blk_tag %0h, expected %0h", blk_tag, block.tag));
          if (block.last && blk_tile_bytes != block.tile_bytes) fail($sformatf("blk_tile_bytes %0d, expected %0d", blk_tile_bytes, block.tile_bytes));
          if (block.words.size() == 1024) full_blocks++;
          if (block.words.size() == 1) one_token_blocks++;
          read_order(block);
          count_blocks.push_back(block);
          token_blocks.push_back(block);
          blocks_checked++;
        end
      end
      blk_ready <= next_blk_ready();

      if (tw_valid && !tw_ready && expected.size() + token_blocks.size() >= 2) both_halves_full_cycles++;

      // COUNT RESPONSES
      if (cnt_rsp_valid) begin
        if (count_pending.size() == 0) begin
          fail("count response without a request");
        end else begin
          int word;
          longint issued;
          bit peek;
          word   = count_pending.pop_front();
          block  = count_pending_block.pop_front();
          peek   = count_pending_peek.pop_front();
          issued = count_issue_cycle.pop_front();
          latency_min = (cycle - issued < latency_min) ? int'(cycle - issued) : latency_min;
          count_latency_max = (cycle - issued > count_latency_max) ? int'(cycle - issued) : count_latency_max;
          if (cycle - issued > READ_WAIT_LIMIT) fail($sformatf("count read waited %0d cycles", cycle - issued));
          if (cnt_rsp_data !== expected_counts(block, word)) begin
            fail($sformatf("count word %0d of half %0d%s: %015h, expected %015h", word, block.half,
                           peek ? string'(" (read on offer)") : string'(""), cnt_rsp_data, expected_counts(block, word)));
          end
          count_words_checked++;
          if (peek) begin
            peeks_checked++;
          end else begin
            count_received++;
            if (count_received == 64) count_release_wait = random_release();
          end
        end
      end

      // COUNT REQUESTS
      count_taken = cnt_req_valid && cnt_req_ready;
      if (count_taken) begin
        count_pending.push_back(int'(cnt_req_addr[5:0]));
        count_pending_block.push_back(bench_cnt_valid ? count_blocks[0] : peek_block);
        count_pending_peek.push_back(!bench_cnt_valid);
        count_issue_cycle.push_back(cycle);
        if (bench_cnt_valid) count_next++;
        else peek_done = 1'b1;
      end
      if (took_block) peek_done = 1'b0;
      cnt_release <= 1'b0;
      if (count_release_wait == 0) begin
        cnt_release <= 1'b1;
        void'(count_blocks.pop_front());
        count_next         = 0;
        count_received     = 0;
        count_release_wait = -1;
      end else if (count_release_wait > 0) begin
        count_release_wait--;
      end
      if (!(cnt_req_valid && !cnt_req_ready)) begin
        if (count_blocks.size() != 0 && count_next < 64 && count_release_wait < 0 &&
            count_pending.size() < outstanding_limit && $urandom_range(99) < request_percent) begin
          bench_cnt_valid <= 1'b1;
          bench_cnt_addr  <= {count_blocks[0].half, 6'(count_blocks[0].count_order[count_next])};
        end else begin
          bench_cnt_valid <= 1'b0;
          bench_cnt_addr  <= 7'($urandom);
        end
      end

      // TOKEN RESPONSES
      if (tok_rsp_valid) begin
        if (token_pending.size() == 0) begin
          fail("token response without a request");
        end else begin
          int index;
          longint issued;
          index  = token_pending.pop_front();
          issued = token_issue_cycle.pop_front();
          latency_min = (cycle - issued < latency_min) ? int'(cycle - issued) : latency_min;
          token_latency_max = (cycle - issued > token_latency_max) ? int'(cycle - issued) : token_latency_max;
          if (cycle - issued > READ_WAIT_LIMIT) fail($sformatf("token read waited %0d cycles", cycle - issued));
          if (tok_rsp_data !== token_blocks[0].words[index]) begin
            fail($sformatf("token %0d of half %0d: %010h, expected %010h", index, token_blocks[0].half,
                           tok_rsp_data, token_blocks[0].words[index]));
          end
          token_received++;
          words_checked++;
          if (token_received == token_blocks[0].words.size()) token_release_wait = random_release();
        end
      end

      // TOKEN REQUESTS
      token_taken = tok_req_valid && tok_req_ready;
      if (token_taken) begin
        token_pending.push_back(int'(tok_req_addr[9:0]));
        token_issue_cycle.push_back(cycle);
        token_next++;
      end
      tok_release <= 1'b0;
      if (token_release_wait == 0) begin
        tok_release <= 1'b1;
        void'(token_blocks.pop_front());
        token_next         = 0;
        token_received     = 0;
        token_release_wait = -1;
        last_progress      = cycle;
      end else if (token_release_wait > 0) begin
        token_release_wait--;
      end
      if (!(tok_req_valid && !tok_req_ready)) begin
        if (token_blocks.size() != 0 && token_next < token_blocks[0].words.size() && token_release_wait < 0 &&
            token_pending.size() < outstanding_limit && $urandom_range(99) < request_percent) begin
          tok_req_valid <= 1'b1;
          tok_req_addr  <= {token_blocks[0].half, 10'(token_blocks[0].token_order[token_next])};
        end else begin
          tok_req_valid <= 1'b0;
          tok_req_addr  <= 11'($urandom);
        end
      end
    end
  end

  // READ ON OFFER
  // The last count word of the offered block is requested in the first free cycle in which blk_valid is
  // high, before the block is taken. Driving it from the falling edge puts the request in the very cycle
  // in which blk_valid rises, which catches an offer made one cycle early.
  always @(negedge clk) begin
    peek_valid = 1'b0;
    if (!rst && !bench_reset && blk_valid && !peek_done && !bench_cnt_valid && expected.size() != 0 &&
        count_pending.size() < outstanding_limit) begin
      peek_valid = 1'b1;
      peek_block = expected[0];
      peek_addr  = {peek_block.half, 6'(peek_block.last_count_word)};
    end
  end

  // READ ORDER
  // Half of the blocks are read in a shuffled order, starting with the word that was written last,
  // so that a block offered before its last write lands is read too early.
  function automatic void read_order(Block block);
    int size;
    size = block.words.size();
    for (int i = 0; i < 64; i++) block.count_order.push_back(i);
    for (int i = 0; i < size; i++) block.token_order.push_back(i);
    if ($urandom_range(1) == 1) begin
      block.count_order.shuffle();
      block.token_order.shuffle();
      for (int i = 0; i < 64; i++) begin
        if (block.count_order[i] == block.last_count_word) begin
          block.count_order[i] = block.count_order[0];
          block.count_order[0] = block.last_count_word;
        end
      end
      for (int i = 0; i < size; i++) begin
        if (block.token_order[i] == size - 1) begin
          block.token_order[i] = block.token_order[0];
          block.token_order[0] = size - 1;
        end
      end
    end
  endfunction

  // PROTOCOL CHECKS
  logic        blk_hold;
  logic [37:0] blk_seen;
  always @(posedge clk) begin
    if (rst) begin
      blk_hold <= 1'b0;
    end else begin
      if (blk_hold && !blk_valid) fail("blk_valid dropped before blk_ready");
      if (blk_hold && blk_seen != {blk_half, blk_tokens, blk_final, blk_tag, blk_tile_bytes}) fail("block changed while offered");
      blk_hold <= blk_valid && !blk_ready;
      blk_seen <= {blk_half, blk_tokens, blk_final, blk_tag, blk_tile_bytes};
    end
  end

  // TILE GENERATION
  int mode;                  // token mix of the tiles that follow

  function automatic Token make_token(int bytes_left);
    Token token;
    int roll;
    token = new;
    token.literal  = 8'($urandom);
    token.match    = 1'b0;
    token.length   = 3;
    token.distance = 1;
    roll = int'($urandom_range(99));
    case (mode)
      1: token.match = 1'b1;
      2: begin
        token.literal = 8'h41;
      end
      3: begin
        // Literals 1, 65, 129, 193 and length 3 share count word 1.
        token.literal = 8'(1 + 64 * int'($urandom_range(3)));
        token.match   = (roll < 30);
        token.distance = (roll < 15) ? 1 : 2;
      end
      4: begin
        token.match    = 1'b1;
        token.length   = 10;
        token.distance = 100;
      end
      default: token.match = (roll < 45);
    endcase
    if (token.match && mode != 3 && mode != 4) begin
      roll = int'($urandom_range(99));
      if (roll < 60) token.length = int'($urandom_range(18, 3));
      else if (roll < 90) token.length = int'($urandom_range(258, 3));
      else token.length = length_base[$urandom_range(28)] + int'($urandom_range(1));
      roll = int'($urandom_range(99));
      if (roll < 40) token.distance = int'($urandom_range(4096, 1));
      else if (roll < 70) token.distance = int'($urandom_range(16, 1));
      else token.distance = distance_base[$urandom_range(23)] + int'($urandom_range(1)) - int'($urandom_range(1));
      if (token.distance < 1) token.distance = 1;
      if (token.length > 258) token.length = 258;
    end
    if (token.match && token.length > bytes_left) begin
      token.match = 1'b0;
    end
    return token;
  endfunction

  task automatic add_tile(int token_count);
    Token tokens[$];
    int bytes;
    logic [7:0] tag;
    tag   = 8'($urandom);
    bytes = 0;
    for (int i = 0; i < token_count; i++) begin
      Token token;
      token = make_token(65536 - bytes - (token_count - 1 - i));
      bytes += token.match ? token.length : 1;
      token.tag = tag;
      tokens.push_back(token);
    end
    tokens[token_count - 1].tile_end   = 1'b1;
    tokens[token_count - 1].tile_bytes = 17'(bytes);
    foreach (tokens[i]) source.push_back(tokens[i]);
  endtask

  task automatic settings(int source_chance, int request_chance, int limit, int ready_chance, int low, int high);
    source_percent    = source_chance;
    request_percent   = request_chance;
    outstanding_limit = limit;
    blk_ready_percent = ready_chance;
    release_min       = low;
    release_max       = high;
  endtask

  task automatic drain(string name);
    last_progress = cycle;
    while (source.size() != 0 || expected.size() != 0 || token_blocks.size() != 0 || count_blocks.size() != 0 ||
           current.words.size() != 0) begin
      @(posedge clk);
      if (cycle - last_progress > 50000) begin
        fail($sformatf("phase %s stopped with %0d tokens left", name, source.size()));
        $display("RESULT FAIL");
        $finish;
      end
    end
    repeat (20) @(posedge clk);
    $display("phase %-12s done at cycle %0d: %0d tokens, %0d blocks, %0d errors", name, cycle, tokens_sent,
             blocks_checked, errors);
  endtask

  task automatic reset_for(int cycles);
    rst         <= 1'b1;
    bench_reset = 1'b1;
    repeat (cycles) @(posedge clk);
    restart_reference();
    rst         <= 1'b0;
    bench_reset = 1'b0;
  endtask

  // PHASES
  initial begin
    settings(50, 50, 4, 50, 0, 20);
    mode = 0;
    rst  = 1'b1;
    reset_for(3);

    // Offer a token in the first cycle after reset, while half 0 is still being cleared.
    // The first 64 cycles after reset clear count half 0, so tw_ready must stay low for them.
    add_tile(40);
    settings(100, 50, 4, 50, 0, 20);
    repeat (200) @(posedge clk);
    $display("FIGURE first_ready_after_reset %0d", first_ready);
    if (first_ready != 64) fail($sformatf("tw_ready first high %0d cycles after reset", first_ready));
    drain("first tile");

    settings(50, 50, 4, 50, 0, 50);
    for (int i = 0; i < 12; i++) add_tile(int'($urandom_range(900, 1)));
    drain("random");

    mode = 0;
    settings(100, 100, 4, 100, 0, 0);
    add_tile(1024);
    add_tile(2048);
    add_tile(1025);
    for (int i = 0; i < 6; i++) add_tile(1);
    add_tile(1023);
    add_tile(1);
    drain("exact sizes");

    settings(100, 70, 4, 80, 1500, 4000);
    mode = 1;
    add_tile(1024);
    add_tile(1);
    add_tile(1500);
    add_tile(1);
    mode = 0;
    add_tile(700);
    drain("slow release");

    settings(100, 30, 2, 30, 0, 300);
    mode = 2;
    add_tile(1100);
    mode = 3;
    add_tile(2000);
    mode = 4;
    add_tile(900);
    drain("same word");

    settings(20, 100, 4, 100, 0, 10);
    mode = 0;
    for (int i = 0; i < 8; i++) add_tile(int'($urandom_range(2500, 1)));
    drain("sparse");

    settings(100, 100, 1, 100, 0, 0);
    mode = 1;
    add_tile(3000);
    drain("one request");

    // Reset in mid-traffic, with the counts of the old blocks left in the count file.
    settings(70, 60, 4, 70, 0, 400);
    mode = 0;
    add_tile(3000);
    repeat (1800) @(posedge clk);
    reset_for(2);
    add_tile(1024);
    add_tile(1);
    add_tile(600);
    drain("after reset");

    // blk_ready held low for long runs, so that blocks close and halves are released while an earlier
    // block waits to be taken.
    settings(100, 100, 4, 0, 0, 10);
    ready_mode = 1;
    hold_max   = 300;
    for (int i = 0; i < 80; i++) begin
      mode = int'($urandom_range(4));
      case ($urandom_range(5))
        0: add_tile(1024);
        1: add_tile(int'($urandom_range(1100, 9)));
        default: add_tile(int'($urandom_range(8, 1)));
      endcase
    end
    drain("held ready");

    settings(100, 80, 4, 70, 0, 10);
    ready_mode = 2;
    for (int i = 0; i < 40; i++) begin
      mode = 0;
      add_tile(($urandom_range(2) == 0) ? int'($urandom_range(1500, 1)) : int'($urandom_range(3, 1)));
    end
    drain("pulsed ready");
    ready_mode = 0;

    settings(60, 60, 3, 60, 0, 3000);
    for (int i = 0; i < 10; i++) begin
      mode = int'($urandom_range(4));
      add_tile(int'($urandom_range(1600, 1)));
    end
    drain("mixed");

    $display("FIGURE tokens %0d", tokens_sent);
    $display("FIGURE blocks %0d", blocks_checked);
    $display("FIGURE full_blocks %0d", full_blocks);
    $display("FIGURE one_token_blocks %0d", one_token_blocks);
    $display("FIGURE token_words_checked %0d", words_checked);
    $display("FIGURE count_words_checked %0d", count_words_checked);
    $display("FIGURE tw_stall_cycles %0d", stall_cycles);
    $display("FIGURE both_halves_unreleased_cycles %0d", both_halves_full_cycles);
    $display("FIGURE count_reads_on_offer %0d", peeks_checked);
    $display("FIGURE closes_while_block_waits %0d", closes_while_waiting);
    $display("FIGURE releases_while_block_waits %0d", releases_while_waiting);
    $display("FIGURE closes_at_take %0d", closes_at_take);
    $display("FIGURE read_latency_min %0d", latency_min);
    $display("FIGURE token_read_latency_max %0d", token_latency_max);
    $display("FIGURE count_read_latency_max %0d", count_latency_max);
    if (full_blocks == 0 || one_token_blocks == 0 || both_halves_full_cycles == 0 || peeks_checked == 0 ||
        closes_while_waiting == 0 || releases_while_waiting == 0 || closes_at_take == 0) begin
      fail("a required case was not reached");
    end
    if (errors == 0) $display("RESULT PASS");
    else $display("RESULT FAIL %0d errors", errors);
    $finish;
  end

endmodule
