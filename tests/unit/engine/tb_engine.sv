// Unit testbench of moco_engine against the token model, with random input gaps and back-end delays.
module tb_engine;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [127:0] beat_data = '0;
  logic         beat_last = 1'b0;
  logic [3:0]   beat_bytes = '0;
  logic [7:0]   beat_tag = '0;
  logic [2:0]   cfg_candidates = 3'd4;
  logic [8:0]   cfg_nice = 9'd258;
  logic         cfg_lazy = 1'b1;
  logic         blk_valid;
  logic         blk_ready = 1'b0;
  logic         blk_half;
  logic [10:0]  blk_tokens;
  logic         blk_final;
  logic [7:0]   blk_tag;
  logic [16:0]  blk_tile_bytes;
  logic         tok_req_ready;
  logic         tok_rsp_valid;
  logic [38:0]  tok_rsp_data;
  logic         cnt_req_ready;
  logic         cnt_rsp_valid;
  logic [59:0]  cnt_rsp_data;
  logic         cnt_release = 1'b0;
  logic         tok_release = 1'b0;

  always #1 clk = !clk;

  moco_engine dut (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (1'b0),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_bytes     (beat_bytes),
    .beat_tag       (beat_tag),
    .cfg_candidates (cfg_candidates),
    .cfg_nice       (cfg_nice),
    .cfg_lazy       (cfg_lazy),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_half       (blk_half),
    .blk_tokens     (blk_tokens),
    .blk_final      (blk_final),
    .blk_tag        (blk_tag),
    .blk_tile_bytes (blk_tile_bytes),
    .tok_req_valid  (1'b0),
    .tok_req_ready  (tok_req_ready),
    .tok_req_addr   (11'd0),
    .tok_rsp_valid  (tok_rsp_valid),
    .tok_rsp_data   (tok_rsp_data),
    .cnt_req_valid  (1'b0),
    .cnt_req_ready  (cnt_req_ready),
    .cnt_req_addr   (7'd0),
    .cnt_rsp_valid  (cnt_rsp_valid),
    .cnt_rsp_data   (cnt_rsp_data),
    .cnt_release    (cnt_release),
    .tok_release    (tok_release)
  );

  // CASES
  localparam int MAX_BYTES  = 1 << 19;
  localparam int MAX_TOKENS = 1 << 18;

  logic [31:0] index_words [1024];
  logic [7:0]  tile_data [MAX_BYTES];
  logic [31:0] expected [MAX_TOKENS];
  string       prefix;
  int          gap_percent;
  int          stall_percent;
  int          tiles;
  int          errors;
  int          checked;
  int          tile_checked;
  int          tokens_total;
  longint      first_cycle;
  longint      last_cycle;
  longint      cycle;
  int          bytes_total;
  string       decision_name;

  // CYCLE COUNT
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every check and drive happens at the falling edge, where registered outputs are stable.

  // RESET BEHAVIOUR
  always @(negedge clk) begin
    if (rst && (beat_ready || dut.tw_valid)) begin
      $display("ERROR handshake signal high in reset");
      errors++;
    end
  end

  // TOKEN CHECK
  int          token_index;
  int          tile_index;
  int          tile_tokens;
  logic [31:0] got;

  always @(negedge clk) begin
    if (!rst && dut.tw_valid && dut.tw_ready) begin
      got = dut.tw_match ? {1'b1, 6'd0, dut.tw_length, 3'd0, dut.tw_distance} : {24'd0, dut.tw_literal};
      if (token_index >= tokens_total) begin
        $display("ERROR extra token %08x", got);
        errors++;
      end else if (got !== expected[token_index]) begin
        if (errors < 10) begin
          $display("ERROR tile %0d token %0d got %08x expected %08x", tile_index, tile_checked, got, expected[token_index]);
        end
        errors++;
      end
      tile_checked++;
      if (dut.tw_tile_end !== (tile_checked == tile_tokens)) begin
        $display("ERROR tile %0d token %0d tile end flag %0d", tile_index, tile_checked, dut.tw_tile_end);
        errors++;
      end
      if (dut.tw_tile_end) begin
        if (dut.tw_tag !== 8'(tile_index) || dut.tw_tile_bytes !== 17'(index_words[1 + 5 * tile_index + 3])) begin
          $display("ERROR tile %0d tag %0d bytes %0d", tile_index, dut.tw_tag, dut.tw_tile_bytes);
          errors++;
        end
        if ($test$plusargs("progress")) begin
          $display("tile %0d done at cycle %0d", tile_index, cycle);
        end
        tile_index++;
        tile_checked = 0;
        if (tile_index < tiles) begin
          tile_tokens = index_words[1 + 5 * tile_index + 4];
        end
      end
      token_index++;
      last_cycle = cycle;
    end
  end

  // WATCHDOG
  longint idle_cycles;

  always @(negedge clk) begin
    idle_cycles++;
    if (dut.tw_valid && dut.tw_ready) begin
      idle_cycles = 0;
    end
    if (idle_cycles == 200000) begin
      $display("ERROR no token for 200000 cycles at cycle %0d, token %0d phase %0d scan %0d walk %0d tw %0d%0d blk %0d%0d visit %0d rows %0d last %0d ahead %0d",
               cycle, token_index, dut.u_lazy.phase, dut.u_head.scan, dut.walk_done, dut.tw_valid, dut.tw_ready,
               blk_valid, blk_ready, dut.u_lazy.visit, dut.arrive_row, dut.last_known, dut.u_lazy.visit_ahead);
      $display("writer tok_busy %b cnt_busy %b need_clear %b clear_half %0d fill_half %0d fill_open %0d releases_due %0d wait %0d blocks %0d released %0d", dut.u_token_writer.tok_busy, dut.u_token_writer.cnt_busy, dut.u_token_writer.need_clear, dut.u_token_writer.clear_half, dut.u_token_writer.fill_half, dut.u_token_writer.fill_open, releases_due, release_wait, blocks_seen, releases_sent);
      $display("RESULT FAIL hang");
      $finish;
    end
  end

  // DECISION TRACE
  // With +decisions=FILE every lazy decision writes the cycles since the one before, the pending flag,
  // the walk length, the nice length and whether its walk ran in the other unit before that decision.
  int     decision_file;
  longint decision_cycle;
  bit     decision_kept;

  always @(negedge clk) begin
    if (!rst && decision_file != 0) begin
      if (dut.u_lazy.tile_start) begin
        decision_cycle = cycle;
        decision_kept  = 1'b0;
      end
      if (dut.u_lazy.decide) begin
        $fdisplay(decision_file, "%0d %0d %0d %0d %0d", cycle - decision_cycle, dut.u_lazy.pending, dut.u_lazy.length,
                  dut.u_lazy.cfg_nice, decision_kept);
        decision_cycle = cycle;
        decision_kept  = dut.u_lazy.keep;
      end
    end
  end

  // BACK END
  int release_wait;
  int releases_due;
  int blocks_seen;
  int release_max;
  int releases_sent;
  bit take_pending;

  // A take is the valid and ready seen at the rising edge, so it is decided
  // after this edge's new ready is driven and counted one cycle later.
  always @(negedge clk) begin
    tok_release = 1'b0;
    cnt_release = 1'b0;
    if (!rst) begin
      if (take_pending) begin
        releases_due++;
        blocks_seen++;
      end
      blk_ready = !$test$plusargs("blkstall") || ($urandom_range(99) >= stall_percent);
      take_pending = blk_valid && blk_ready;
      if (release_wait > 0) begin
        release_wait--;
      end else if (releases_due > 0) begin
        tok_release  = 1'b1;
        cnt_release  = 1'b1;
        releases_sent++;
        releases_due--;
        release_wait = (stall_percent > 0) ? $urandom_range(release_max) : 2;
      end
    end
  end

  // BEATS
  task automatic send_tiles();
    int offset = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      int size = index_words[1 + 5 * tile + 3];
      for (int start = 0; start < size; start += 16) begin
        while ($urandom_range(99) < gap_percent) begin
          @(negedge clk);
        end
        beat_valid = 1'b1;
        for (int k = 0; k < 16; k++) begin
          beat_data[8*k +: 8] = (start + k < size) ? tile_data[offset + start + k] : 8'($urandom);
        end
        beat_last  = (start + 16 >= size);
        beat_bytes = 4'(size - start);
        beat_tag   = 8'(tile);
        if (start == 0) begin
          cfg_candidates = 3'(index_words[1 + 5 * tile]);
          cfg_nice       = 9'(index_words[1 + 5 * tile + 1]);
          cfg_lazy       = index_words[1 + 5 * tile + 2][0];
        end
        while (!beat_ready) begin
          @(negedge clk);
        end
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        @(negedge clk);
        beat_valid = 1'b0;
        beat_data  = 'x;
        if (start == 0) begin
          cfg_candidates = 3'($urandom);
          cfg_nice       = 9'($urandom);
          cfg_lazy       = 1'($urandom);
        end
      end
      offset += size;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", prefix)) prefix = "directed";
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("release=%d", release_max)) release_max = 400;
    if ($value$plusargs("decisions=%s", decision_name)) decision_file = $fopen(decision_name, "w");
    $readmemh({prefix, "_index.hex"}, index_words);
    $readmemh({prefix, "_in.hex"}, tile_data);
    $readmemh({prefix, "_tokens.hex"}, expected);
    tiles        = index_words[0];
    tokens_total = 0;
    bytes_total  = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      bytes_total  += index_words[1 + 5 * tile + 3];
      tokens_total += index_words[1 + 5 * tile + 4];
    end
    tile_tokens  = index_words[5];
    errors       = 0;
    token_index  = 0;
    tile_index   = 0;
    tile_checked = 0;
    releases_due = 0;
    blocks_seen  = 0;
    releases_sent = 0;
    release_wait = 0;
    first_cycle  = -1;
    idle_cycles  = 0;
    cycle        = 0;

    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    send_tiles();

    while (token_index < tokens_total && cycle < 64'(40 * bytes_total + 100000)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    $display("tiles %0d bytes %0d tokens %0d of %0d cycles %0d", tiles, bytes_total, token_index, tokens_total, last_cycle - first_cycle);
    if (gap_percent == 0 && stall_percent == 0) begin
      $display("FIGURE engine_bytes_per_cycle %0.3f", real'(bytes_total) / real'(last_cycle - first_cycle));
      $display("FIGURE compare_bytes %0d", moco_pkg::COMPARE_BYTES);
    end
    if (errors == 0 && token_index == tokens_total) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
