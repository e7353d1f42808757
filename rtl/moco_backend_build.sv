// Code lengths of one block: counts in, three builds, lengths and header fields out.
module moco_backend_build (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  input  logic              start,            // pulse: block accepted
  input  logic              half,
  output logic              idle,
  output logic              built,            // lengths ready until taken
  input  logic              take,             // emit side starts on them
  input  logic              lengths_free,     // emit side has finished reading

  output logic              cnt_req_valid,
  input  logic              cnt_req_ready,
  output logic [6:0]        cnt_req_addr,
  input  logic              cnt_rsp_valid,
  input  logic [59:0]       cnt_rsp_data,
  output logic              cnt_release,

  output logic              huff_start,
  output logic [8:0]        huff_symbols,
  output logic [3:0]        huff_max_length,
  output logic              huff_load_valid,
  input  logic              huff_load_ready,
  output logic [11:0]       huff_load_count,
  input  logic              huff_done,
  output logic              huff_length_enable,
  input  logic              huff_length_valid,
  input  logic [8:0]        huff_length_symbol,
  input  logic [3:0]        huff_length_value,
  input  logic [15:1][8:0]  huff_levels,

  input  logic [1:0]        read_kind,        // 0 code-length, 1 literal/length, 2 distance
  input  logic [8:0]        read_symbol,
  output logic [3:0]        read_length,
  output logic [29:0][3:0]  length_lengths,   // literal/length symbols 256 to 285
  output logic [29:0][3:0]  distance_lengths,
  output logic [18:0][3:0]  item_lengths,
  output logic [15:1][8:0]  literal_levels,
  output logic [15:1][8:0]  distance_levels,
  output logic [15:1][8:0]  item_levels,
  output logic [4:0]        hlit,
  output logic [4:0]        hdist,
  output logic [3:0]        hclen
);

  typedef enum logic [3:0] {
    IDLE, LIT_LOAD, LIT_WAIT, DIST_LOAD, DIST_WAIT, RUNS, ITEM_LOAD, ITEM_WAIT, BUILT
  } state_t;

  state_t state;
  logic        literal_pass;           // literal/length counts and build, else distance ones
  logic        item_pass;              // code-length build
  logic [8:0]  issue_symbol;           // next count index to request
  logic [8:0]  issue_end;
  logic [8:0]  load_symbol;            // next count index to load
  logic [2:0]  credits;                // requests not yet loaded
  logic [3:0][11:0] fifo_count;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_level;
  logic [3:0][2:0] lane_queue;         // count-word lane of each request
  logic [1:0]  lane_read;
  logic [1:0]  lane_write;
  logic        issue;
  logic        load;
  logic [11:0] response_count;
  logic        store_open;             // the emit side has let go of the length registers
  logic        store_clear;
  logic [285:0][3:0] literal_lengths;
  logic [8:0]  literal_last;
  logic [4:0]  distance_last;
  logic [18:0][8:0] item_counts;
  logic        fetch_on;               // the run pass owns the length read port
  logic        fetch;
  logic        fetch_more;
  logic        fetch_distance;
  logic [8:0]  fetch_symbol;
  logic        fetch_last;
  logic [1:0]  run_level;
  logic [4:0]  run_head;               // {last, length}
  logic [4:0]  run_next;
  logic        run_valid;
  logic        run_ready;
  logic        run_pop;
  logic        item_valid;
  logic [4:0]  item_symbol;
  logic        runs_done;
  logic        load_phase;

  localparam logic [18:0][4:0] ORDER = {
    5'd15, 5'd1, 5'd14, 5'd2, 5'd13, 5'd3, 5'd12, 5'd4, 5'd11, 5'd5,
    5'd10, 5'd6, 5'd9, 5'd7, 5'd8, 5'd0, 5'd18, 5'd17, 5'd16
  };

  assign idle = state == IDLE;

  // PASS CONSTANTS
  // Each pass has fixed values, so only the pass is held. A register without reset that loads
  // one constant is tied off by synthesis and then has no partner in the comparison with the RTL.
  assign issue_end       = literal_pass ? 9'd286 : 9'd318;
  assign huff_symbols    = item_pass ? 9'd19 : (literal_pass ? 9'd286 : 9'd30);
  assign huff_max_length = item_pass ? 4'd7 : 4'd15;

  // COUNT REQUESTS
  assign load_phase    = state == LIT_LOAD || state == DIST_LOAD;
  assign cnt_req_valid = load_phase && issue_symbol != issue_end && credits != 3'd4;
  assign cnt_req_addr  = {half, issue_symbol[5:0]};
  assign issue         = cnt_req_valid && cnt_req_ready;

  always_comb begin
    case (lane_queue[lane_read])
      3'd0: response_count = cnt_rsp_data[11:0];
      3'd1: response_count = cnt_rsp_data[23:12];
      3'd2: response_count = cnt_rsp_data[35:24];
      3'd3: response_count = cnt_rsp_data[47:36];
      default: response_count = cnt_rsp_data[59:48];
    endcase
  end

  // COUNT QUEUE
  assign huff_load_valid = (load_phase && fifo_level != 3'd0) || (state == ITEM_LOAD && load_symbol != 9'd19);
  assign load            = huff_load_valid && huff_load_ready;

  always_comb begin
    if (state == ITEM_LOAD) begin
      huff_load_count = 12'(item_counts[load_symbol[4:0]]);
    end else if (state == LIT_LOAD && load_symbol == 9'd256) begin
      huff_load_count = 12'd1;
    end else begin
      huff_load_count = fifo_count[fifo_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      credits    <= 3'd0;
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_level <= 3'd0;
      lane_read  <= 2'd0;
      lane_write <= 2'd0;
    end else begin
      credits <= credits + 3'(issue) - 3'(load && load_phase);
      if (issue) begin
        lane_queue[lane_write] <= issue_symbol[8:6];
        lane_write             <= lane_write + 2'd1;
      end
      if (cnt_rsp_valid) begin
        fifo_count[fifo_write] <= response_count;
        fifo_write             <= fifo_write + 2'd1;
        lane_read              <= lane_read + 2'd1;
      end
      if (load && load_phase) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_level <= fifo_level + 3'(cnt_rsp_valid) - 3'(load && load_phase);
    end
  end

  // SEQUENCER
  // The literal/length lengths of the previous block may still be read by the emit side, so
  // the builder holds its second pass until they are free.
  assign store_clear        = state == LIT_WAIT && lengths_free && !store_open;
  assign huff_length_enable = store_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      huff_start  <= 1'b0;
      cnt_release <= 1'b0;
      built       <= 1'b0;
      store_open  <= 1'b0;
    end else begin
      huff_start  <= 1'b0;
      cnt_release <= 1'b0;
      if (store_clear) begin
        store_open <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state        <= LIT_LOAD;
            huff_start   <= 1'b1;
            literal_pass <= 1'b1;
            item_pass    <= 1'b0;
            issue_symbol <= 9'd0;
            load_symbol  <= 9'd0;
          end
        end
        LIT_LOAD, DIST_LOAD: begin
          if (issue) begin
            issue_symbol <= issue_symbol + 9'd1;
          end
          if (load) begin
            load_symbol <= load_symbol + 9'd1;
            if (load_symbol + 9'd1 == issue_end) begin
              state <= (state == LIT_LOAD) ? LIT_WAIT : DIST_WAIT;
            end
          end
        end
        LIT_WAIT: begin
          if (huff_done && store_open) begin
            state        <= DIST_LOAD;
            huff_start   <= 1'b1;
            literal_pass <= 1'b0;
            issue_symbol <= 9'd288;
            load_symbol  <= 9'd288;
          end
        end
        DIST_WAIT: begin
          if (huff_done) begin
            state       <= RUNS;
            cnt_release <= 1'b1;
          end
        end
        RUNS: begin
          if (runs_done) begin
            state       <= ITEM_LOAD;
            huff_start  <= 1'b1;
            item_pass   <= 1'b1;
            load_symbol <= 9'd0;
          end
        end
        ITEM_LOAD: begin
          if (load) begin
            load_symbol <= load_symbol + 9'd1;
            if (load_symbol == 9'd18) begin
              state <= ITEM_WAIT;
            end
          end
        end
        ITEM_WAIT: begin
          if (huff_done) begin
            state <= BUILT;
            built <= 1'b1;
          end
        end
        BUILT: begin
          if (take) begin
            state      <= IDLE;
            built      <= 1'b0;
            store_open <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // LENGTH REGISTERS AND HISTOGRAMS
  // Only nonzero lengths are sent, so each array is cleared before its build writes it.
  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < 286; symbol++) begin
      if (store_clear) begin
        literal_lengths[symbol] <= 4'd0;
      end else if (huff_length_valid && state == LIT_WAIT && huff_length_symbol == 9'(symbol)) begin
        literal_lengths[symbol] <= huff_length_value;
      end
    end
    for (int symbol = 0; symbol < 30; symbol++) begin
      if (state == DIST_LOAD) begin
        distance_lengths[symbol] <= 4'd0;
      end else if (huff_length_valid && state == DIST_WAIT && huff_length_symbol[4:0] == 5'(symbol)) begin
        distance_lengths[symbol] <= huff_length_value;
      end
    end
    for (int symbol = 0; symbol < 19; symbol++) begin
      if (state == ITEM_LOAD) begin
        item_lengths[symbol] <= 4'd0;
      end else if (huff_length_valid && state == ITEM_WAIT && huff_length_symbol[4:0] == 5'(symbol)) begin
        item_lengths[symbol] <= huff_length_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_clear) begin
      literal_last <= 9'd0;
    end else if (huff_length_valid && state == LIT_WAIT && huff_length_symbol > literal_last) begin
      literal_last <= huff_length_symbol;
    end
    if (state == DIST_LOAD) begin
      distance_last <= 5'd0;
    end else if (huff_length_valid && state == DIST_WAIT && huff_length_symbol[4:0] > distance_last) begin
      distance_last <= huff_length_symbol[4:0];
    end
  end

  // Each histogram is latched once a build, behind its own clock gate
  logic literal_levels_clk;
  logic distance_levels_clk;
  logic item_levels_clk;

  moco_clk_gate u_literal_levels_gate (
    .clk         (clk),
    .enable      (state == LIT_WAIT && huff_done && store_open),
    .test_enable (test_mode),
    .gated_clk   (literal_levels_clk)
  );

  moco_clk_gate u_distance_levels_gate (
    .clk         (clk),
    .enable      (state == DIST_WAIT && huff_done),
    .test_enable (test_mode),
    .gated_clk   (distance_levels_clk)
  );

  moco_clk_gate u_item_levels_gate (
    .clk         (clk),
    .enable      (state == ITEM_WAIT && huff_done),
    .test_enable (test_mode),
    .gated_clk   (item_levels_clk)
  );

  // The three hold the complement and share one inverter a bit in front of them, in place of one
  // behind each of their flip-flops at the ports.
  logic [15:1][8:0] literal_levels_n;
  logic [15:1][8:0] distance_levels_n;
  logic [15:1][8:0] item_levels_n;

  always_ff @(posedge literal_levels_clk) begin
    literal_levels_n <= ~huff_levels;
  end

  always_ff @(posedge distance_levels_clk) begin
    distance_levels_n <= ~huff_levels;
  end

  always_ff @(posedge item_levels_clk) begin
    item_levels_n <= ~huff_levels;
  end

  assign literal_levels  = ~literal_levels_n;
  assign distance_levels = ~distance_levels_n;
  assign item_levels     = ~item_levels_n;

  assign length_lengths = literal_lengths[285:256];

  assign hlit  = 5'(literal_last - 9'd256);
  assign hdist = distance_last;

  always_comb begin
    hclen = 4'd0;
    for (int position = 4; position < 19; position++) begin
      if (item_lengths[ORDER[position]] != 4'd0) begin
        hclen = 4'(position - 3);
      end
    end
  end

  // RUN-LENGTH READ
  // The lengths are read one ahead into a two-entry queue, so the run-length coder starts
  // from registers. Reading begins in DIST_WAIT, when the literal lengths are final and the
  // emit side has let go of the port, so the first length waits at the head when RUNS starts.
  assign fetch_on   = state == DIST_WAIT || state == RUNS;
  assign fetch_last = fetch_distance && fetch_symbol[4:0] == distance_last;
  assign run_valid  = state == RUNS && run_level != 2'd0;
  assign run_pop    = run_valid && run_ready;
  assign fetch      = fetch_on && fetch_more && (run_level != 2'd2 || run_pop);

  always_ff @(posedge clk) begin
    if (!fetch_on) begin
      fetch_more     <= 1'b1;
      fetch_distance <= 1'b0;
      fetch_symbol   <= 9'd0;
      run_level      <= 2'd0;
    end else begin
      run_level <= run_level + 2'(fetch) - 2'(run_pop);
      if (fetch) begin
        fetch_more <= !fetch_last;
        if (!fetch_distance && fetch_symbol == literal_last) begin
          fetch_distance <= 1'b1;
          fetch_symbol   <= 9'd0;
        end else begin
          fetch_symbol <= fetch_symbol + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_pop && run_level == 2'd2) begin
      run_head <= run_next;
    end else if (fetch && (run_level == 2'd0 || run_pop)) begin
      run_head <= {fetch_last, read_length};
    end
    if (fetch && run_level - 2'(run_pop) == 2'd1) begin
      run_next <= {fetch_last, read_length};
    end
  end

  // LENGTH READ
  // The code table load reads through the same port, never while the run pass owns it.
  logic [1:0] length_kind;
  logic [8:0] length_symbol;

  always_comb begin
    if (fetch_on) begin
      length_kind   = fetch_distance ? 2'd2 : 2'd1;
      length_symbol = fetch_symbol;
    end else begin
      length_kind   = read_kind;
      length_symbol = read_symbol;
    end
  end

  always_comb begin
    case (length_kind)
      2'd1:    read_length = literal_lengths[length_symbol];
      2'd2:    read_length = distance_lengths[length_symbol[4:0]];
      default: read_length = item_lengths[length_symbol[4:0]];
    endcase
  end

  // Each item count has its own clock gate, and the increment is shared.
  logic [8:0] item_next;

  assign item_next = start ? 9'd0 : item_counts[item_symbol] + 9'd1;

  for (genvar symbol = 0; symbol < 19; symbol++) begin : g_item_count
    logic       count_clk;
    logic [8:0] count;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (start || (item_valid && item_symbol == 5'(symbol))),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= item_next;
    end

    assign item_counts[symbol] = count;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  moco_backend_rle u_runs (
    .clk             (clk),
    .rst             (rst),
    .start           (state == DIST_WAIT),
    .in_valid        (run_valid),
    .in_ready        (run_ready),
    .in_length       (run_head[3:0]),
    .in_last         (run_head[4]),
    .item_valid      (item_valid),
    .item_ready      (1'b1),
    .item_symbol     (item_symbol),
    .item_extra      (),
    .item_extra_bits (),
    .done            (runs_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
