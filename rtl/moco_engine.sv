// Match engine: turns one tile at a time into LZ77 tokens and serves its closed blocks to the back end.
module moco_engine
  import moco_pkg::COMPARE_BYTES;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,        // clock-gate test enable

  // BEATS
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [3:0]   beat_bytes,
  input  logic [7:0]   beat_tag,

  // CONFIGURATION
  input  logic [2:0]   cfg_candidates,
  input  logic [8:0]   cfg_nice,
  input  logic         cfg_lazy,

  // BACK END
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_half,
  output logic [10:0]  blk_tokens,
  output logic         blk_final,
  output logic [7:0]   blk_tag,
  output logic [16:0]  blk_tile_bytes,
  input  logic         tok_req_valid,
  output logic         tok_req_ready,
  input  logic [10:0]  tok_req_addr,
  output logic         tok_rsp_valid,
  output logic [38:0]  tok_rsp_data,
  input  logic         cnt_req_valid,
  output logic         cnt_req_ready,
  input  logic [6:0]   cnt_req_addr,
  output logic         cnt_rsp_valid,
  output logic [59:0]  cnt_rsp_data,
  input  logic         cnt_release,
  input  logic         tok_release
);

  // INPUT BUFFER
  logic         in_valid;
  logic         in_pop;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [3:0]   in_bytes;
  logic [7:0]   in_tag;
  logic [2:0]   in_candidates;
  logic [8:0]   in_nice;
  logic         in_lazy;

  moco_engine_input u_input (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_bytes      (beat_bytes),
    .beat_tag        (beat_tag),
    .cfg_candidates  (cfg_candidates),
    .cfg_nice        (cfg_nice),
    .cfg_lazy        (cfg_lazy),
    .head_valid      (in_valid),
    .head_pop        (in_pop),
    .head_data       (in_data),
    .head_first      (in_first),
    .head_last       (in_last),
    .head_bytes      (in_bytes),
    .head_tag        (in_tag),
    .head_candidates (in_candidates),
    .head_nice       (in_nice),
    .head_lazy       (in_lazy)
  );

  // TILE STATE
  logic         busy;
  logic         room;
  logic [12:0]  arrive_row;
  logic         row_go;
  logic         tile_start;
  logic         last_known;
  logic [16:0]  tile_bytes;
  logic [4:0]   row_bytes;     // bytes that the row write adds to the tile
  logic         row_grew;      // a row was written in the previous cycle
  logic [12:0]  row_before;
  logic [2:0]   candidates;
  logic [8:0]   nice;
  logic         lazy;
  logic [7:0]   tag;

  // A first beat waits until the previous tile has drained, whatever the ring holds.
  assign row_go     = in_valid && (in_first ? !busy : room);
  assign tile_start = row_go && in_first;
  assign in_pop     = row_go;
  assign row_before = in_first ? 13'd0 : arrive_row;
  assign row_bytes  = (in_last && in_bytes != 4'd0) ? {1'b0, in_bytes} : 5'd16;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_known <= 1'b0;
      row_grew   <= 1'b0;
    end else begin
      if (row_go) begin
        last_known <= in_last;
      end
      row_grew <= row_go;
    end
    if (row_go && in_last) begin
      tile_bytes <= {row_before, 4'b0000} + ((in_bytes == 4'd0) ? 17'd16 : {13'd0, in_bytes});
    end
    if (tile_start) begin
      candidates <= in_candidates;
      nice       <= in_nice;
      lazy       <= in_lazy;
      tag        <= in_tag;
    end
  end

  // PORT ARBITRATION
  // Row writes take both window banks and lookups take the lookahead port, so a compare waits for either.
  logic         lookup_go;
  logic         head_la_valid;
  logic         head_la_guess;
  logic [8:0]   head_la_position;
  logic         op_go;
  logic         op_first;
  logic         op_free;
  logic         op_held;
  logic [8:0]   visit_low;
  logic [8:0]   expect_low;
  logic [11:0]  op_window;
  logic [8:0]   op_lookahead;
  logic [4:0]   op_limit;
  logic [4:0]   op_tag;
  logic [1:0]   unit_op_valid;
  logic [1:0]   unit_op_free;
  logic [1:0]   unit_op_held;
  logic [1:0]   unit_op_first;
  logic [11:0]  unit_op_window [2];
  logic [8:0]   unit_op_lookahead [2];
  logic [4:0]   unit_op_limit [2];
  logic [4:0]   unit_op_tag [2];
  logic         op_unit;
  logic         walk_unit;
  logic         visit_direct;
  logic [1:0]   unit_link_due;

  // A guessed hash read gives way to a held compare and to a link answer that may load one.
  // The port goes to the unit that holds a compare, the visit's walk first, and otherwise to the visit's walk
  // when it may issue at once (a walk start or a link answer), so the choice is taken from registers.
  assign lookup_go       = head_la_valid && !(head_la_guess && (op_held || (|unit_link_due)));
  assign op_free         = !row_go && !lookup_go;
  assign op_unit         = (!unit_op_held[walk_unit] && (unit_op_held[!walk_unit] || !visit_direct)) ? !walk_unit : walk_unit;
  assign unit_op_free[0] = op_free && !op_unit;
  assign unit_op_free[1] = op_free && op_unit;
  assign op_go           = unit_op_valid[op_unit] && op_free;
  assign op_held         = |unit_op_held;
  assign op_first        = unit_op_first[op_unit];
  assign op_window       = unit_op_window[op_unit];
  assign op_lookahead    = unit_op_lookahead[op_unit];
  assign op_limit        = unit_op_limit[op_unit];
  assign op_tag          = unit_op_tag[op_unit];

  // LOOKAHEAD AND WINDOW
  logic [12:0]                 release_row;
  logic [8*COMPARE_BYTES-1:0]  lookahead_bytes;
  logic [8*COMPARE_BYTES-1:0]  window_bytes;
  logic [31:0]                 lookahead_head;

  moco_engine_lookahead u_lookahead (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .tile_start       (tile_start),
    .write_go         (row_go),
    .write_data       (in_data),
    .room             (room),
    .arrive_row       (arrive_row),
    .release_row      (release_row),
    .read_go          (lookup_go || op_go),
    .read_position    (lookup_go ? head_la_position : op_lookahead),
    .read_visit       (!lookup_go && op_first),
    .visit_position   ((op_unit == walk_unit) ? visit_low : expect_low),
    .read_bytes       (lookahead_bytes),
    .read_head        (lookahead_head)
  );

  moco_window u_window (
    .clk           (clk),
    .write_go      (row_go),
    .write_row     (row_before[7:0]),
    .write_data    (in_data),
    .read_go       (op_go),
    .read_position (op_window),
    .read_bytes    (window_bytes)
  );

  logic [1:0]   result_valid;
  logic [4:0]   result_tag;
  logic [4:0]   result_count;

  moco_compare u_compare (
    .clk             (clk),
    .rst             (rst),
    .start           (op_go),
    .limit           (op_limit),
    .tag             (op_tag),
    .lookahead_bytes (lookahead_bytes),
    .window_bytes    (window_bytes),
    .result_valid    (result_valid),
    .result_tag      (result_tag),
    .result_count    (result_count)
  );

  // HEAD TABLE
  localparam int AHEAD = 32;

  logic         head_stop;
  logic [16:0]  head_visit;
  logic         head_urgent;
  logic         res_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]  res_position;       // the lazy stage takes its low bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  res_candidate;
  logic [7:0]   res_literal;
  logic         link_valid;
  logic [11:0]  link_position;
  logic [15:0]  link_value;
  logic         head_idle;
  logic [16:0]  scan_position;

  moco_head #(.AHEAD(AHEAD)) u_head (
    .clk           (clk),
    .rst           (rst),
    .tile_start    (tile_start),
    .last_known    (last_known),
    .tile_bytes    (tile_bytes),
    .arrive_row    (arrive_row),
    .row_grew      (row_grew),
    .stop          (head_stop),
    .visit         (head_visit),
    .urgent        (head_urgent),
    .la_valid      (head_la_valid),
    .la_guess      (head_la_guess),
    .la_go         (lookup_go),
    .la_position   (head_la_position),
    .la_bytes      (lookahead_head),
    .res_valid     (res_valid),
    .res_position  (res_position),
    .res_candidate (res_candidate),
    .res_literal   (res_literal),
    .link_valid    (link_valid),
    .link_position (link_position),
    .link_value    (link_value),
    .idle          (head_idle),
    .scan_position (scan_position)
  );

  // CHAIN
  logic         chain_valid;
  logic         chain_ready;
  logic [11:0]  chain_position;
  logic         chain_forward;
  logic         pair_open;
  logic [10:0]  pair_word;
  logic [1:0]   source_forward;
  logic [3:0]   chain_tag;
  logic         chain_rsp_valid;
  logic [3:0]   chain_rsp_tag;
  logic [15:0]  chain_rsp_link;
  logic [1:0]   unit_chain_valid;
  logic [1:0]   unit_chain_ready;
  logic [11:0]  unit_chain_position [2];
  logic [3:0]   unit_chain_tag [2];

  // Unit 0's link reads go before unit 1's.
  assign unit_chain_ready[0] = chain_ready;
  assign unit_chain_ready[1] = chain_ready && !unit_chain_valid[0];
  assign chain_valid    = |unit_chain_valid;
  assign chain_position = unit_chain_valid[0] ? unit_chain_position[0] : unit_chain_position[1];
  assign chain_tag      = unit_chain_valid[0] ? unit_chain_tag[0] : unit_chain_tag[1];

  // The open-pair test is made on each source before the choice, so that it runs beside the arbitration.
  assign source_forward[0] = pair_open && (pair_word == unit_chain_position[0][11:1]);
  assign source_forward[1] = pair_open && (pair_word == unit_chain_position[1][11:1]);
  assign chain_forward  = unit_chain_valid[0] ? source_forward[0] : source_forward[1];

  moco_chain u_chain (
    .clk           (clk),
    .rst           (rst),
    .tile_start    (tile_start),
    .link_valid    (link_valid),
    .link_position (link_position),
    .link_value    (link_value),
    .read_valid    (chain_valid),
    .read_ready    (chain_ready),
    .read_position (chain_position),
    .read_tag      (chain_tag),
    .read_forward  (chain_forward),
    .pair_open     (pair_open),
    .pair_word     (pair_word),
    .rsp_valid     (chain_rsp_valid),
    .rsp_tag       (chain_rsp_tag),
    .rsp_link      (chain_rsp_link)
  );

  // WALKS
  logic         walk_valid;
  logic         walk_ready;
  logic [16:0]  walk_position;
  logic [15:0]  walk_candidate;
  logic [8:0]   walk_limit;
  logic         walk_pending;
  logic [8:0]   walk_threshold;
  logic         walk_done;
  logic         walk_taken;
  logic [8:0]   walk_length;
  logic [12:0]  walk_distance;
  logic         spec_valid;
  logic         spec_ready;
  logic [16:0]  spec_position;
  logic [15:0]  spec_candidate;
  logic [8:0]   spec_limit;
  logic         spec_abort;
  logic [1:0]   unit_start_ready;
  logic [1:0]   unit_done;
  logic [8:0]   unit_length [2];
  logic [12:0]  unit_distance [2];
  logic [1:0]   unit_idle;

  // The visit's walk runs in unit walk_unit and the walk of the next position in the other one.
  for (genvar unit = 0; unit < 2; unit++) begin : g_walk
    logic visit_unit;

    assign visit_unit = walk_unit == 1'(unit);

    moco_engine_walk #(.UNIT(1'(unit))) u_walk (
      .clk              (clk),
      .rst              (rst),
      .visit_valid      (walk_valid),
      .visit_position   (walk_position),
      .visit_candidate  (walk_candidate),
      .visit_limit      (walk_limit),
      .early_valid      (spec_valid),
      .early_position   (spec_position),
      .early_candidate  (spec_candidate),
      .early_limit      (spec_limit),
      .start_ready      (unit_start_ready[unit]),
      .candidates       (candidates),
      .nice             (nice),
      .direct           (visit_unit),
      .select           (visit_unit),
      .select_pending   (walk_pending),
      .select_threshold (walk_threshold),
      .abort            (spec_abort && !visit_unit),
      .chain_valid      (unit_chain_valid[unit]),
      .chain_ready      (unit_chain_ready[unit]),
      .chain_position   (unit_chain_position[unit]),
      .chain_tag        (unit_chain_tag[unit]),
      .chain_rsp_valid  (chain_rsp_valid),
      .chain_rsp_tag    (chain_rsp_tag),
      .chain_rsp_link   (chain_rsp_link),
      .op_valid         (unit_op_valid[unit]),
      .op_free          (unit_op_free[unit]),
      .op_held          (unit_op_held[unit]),
      .op_first         (unit_op_first[unit]),
      .op_window        (unit_op_window[unit]),
      .op_lookahead     (unit_op_lookahead[unit]),
      .op_limit         (unit_op_limit[unit]),
      .op_tag           (unit_op_tag[unit]),
      .result_valid     (result_valid[unit]),
      .result_tag       (result_tag),
      .result_count     (result_count),
      .done_valid       (unit_done[unit]),
      .done_ready       (walk_taken && visit_unit),
      .done_length      (unit_length[unit]),
      .done_distance    (unit_distance[unit]),
      .idle             (unit_idle[unit])
    );
  end

  // A link answer is due from the chain's response register.
  assign unit_link_due[0] = chain_rsp_valid && !chain_rsp_tag[2];
  assign unit_link_due[1] = chain_rsp_valid && chain_rsp_tag[2];
  assign visit_direct     = walk_valid || unit_link_due[walk_unit];

  assign walk_ready    = unit_start_ready[walk_unit];
  assign spec_ready    = unit_start_ready[!walk_unit];
  assign walk_done     = unit_done[walk_unit];
  assign walk_length   = unit_length[walk_unit];
  assign walk_distance = unit_distance[walk_unit];

  // LAZY DECISIONS
  logic         tw_valid;
  logic         tw_ready;
  logic         tw_match;
  logic [7:0]   tw_literal;
  logic [8:0]   tw_length;
  logic [12:0]  tw_distance;
  logic         tw_tile_end;
  logic [7:0]   tw_tag;
  logic [16:0]  tw_tile_bytes;

  moco_lazy #(.AHEAD(AHEAD)) u_lazy (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .tile_start       (tile_start),
    .cfg_lazy         (lazy),
    .cfg_nice         (nice),
    .tile_tag         (tag),
    .last_known       (last_known),
    .tile_bytes       (tile_bytes),
    .row_go           (row_go),
    .row_first        (in_first),
    .row_bytes        (row_bytes),
    .arrive_row       (arrive_row),
    .row_grew         (row_grew),
    .busy             (busy),
    .visit_low        (visit_low),
    .expect_low       (expect_low),
    .release_row      (release_row),
    .head_stop        (head_stop),
    .head_visit       (head_visit),
    .head_urgent      (head_urgent),
    .scan_position    (scan_position),
    .head_idle        (head_idle),
    .res_valid        (res_valid),
    .res_slot         (res_position[$clog2(AHEAD)-1:0]),
    .res_candidate    (res_candidate),
    .res_literal      (res_literal),
    .walk_valid       (walk_valid),
    .walk_ready       (walk_ready),
    .walk_position    (walk_position),
    .walk_candidate   (walk_candidate),
    .walk_limit       (walk_limit),
    .walk_pending     (walk_pending),
    .walk_threshold   (walk_threshold),
    .walk_unit        (walk_unit),
    .walk_done        (walk_done),
    .walk_taken       (walk_taken),
    .walk_length      (walk_length),
    .walk_distance    (walk_distance),
    .spec_valid       (spec_valid),
    .spec_ready       (spec_ready),
    .spec_position    (spec_position),
    .spec_candidate   (spec_candidate),
    .spec_limit       (spec_limit),
    .spec_abort       (spec_abort),
    .walks_idle       (&unit_idle),
    .tw_valid         (tw_valid),
    .tw_ready         (tw_ready),
    .tw_match         (tw_match),
    .tw_literal       (tw_literal),
    .tw_length        (tw_length),
    .tw_distance      (tw_distance),
    .tw_tile_end      (tw_tile_end),
    .tw_tag           (tw_tag),
    .tw_tile_bytes    (tw_tile_bytes)
  );

  // TOKEN WRITER
  moco_token_writer u_token_writer (
    .clk            (clk),
    .rst            (rst),
    .tw_valid       (tw_valid),
    .tw_ready       (tw_ready),
    .tw_match       (tw_match),
    .tw_literal     (tw_literal),
    .tw_length      (tw_length),
    .tw_distance    (tw_distance),
    .tw_tile_end    (tw_tile_end),
    .tw_tag         (tw_tag),
    .tw_tile_bytes  (tw_tile_bytes),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_half       (blk_half),
    .blk_tokens     (blk_tokens),
    .blk_final      (blk_final),
    .blk_tag        (blk_tag),
    .blk_tile_bytes (blk_tile_bytes),
    .tok_req_valid  (tok_req_valid),
    .tok_req_ready  (tok_req_ready),
    .tok_req_addr   (tok_req_addr),
    .tok_rsp_valid  (tok_rsp_valid),
    .tok_rsp_data   (tok_rsp_data),
    .cnt_req_valid  (cnt_req_valid),
    .cnt_req_ready  (cnt_req_ready),
    .cnt_req_addr   (cnt_req_addr),
    .cnt_rsp_valid  (cnt_rsp_valid),
    .cnt_rsp_data   (cnt_rsp_data),
    .cnt_release    (cnt_release),
    .tok_release    (tok_release)
  );

endmodule
