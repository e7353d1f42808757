// Visit order and lazy decisions of a match engine, with its lookup requests and tokens.
module moco_lazy (
  input  logic        clk,
  input  logic        rst,
  input  logic        tile_start,

  // TILE STATE
  input  logic        cfg_lazy,
  input  logic [8:0]  cfg_nice,
  input  logic [7:0]  tile_tag,
  input  logic        last_known,
  input  logic [16:0] tile_bytes,
  input  logic        row_go,           // a row is written in this cycle
  input  logic        row_first,        // it is the first row of a tile
  input  logic [4:0]  row_bytes,        // bytes that it adds to the tile
  input  logic [12:0] arrive_row,
  input  logic        row_grew,         // a row was written in the previous cycle
  output logic        busy,
  output logic [8:0]  visit_low,
  output logic [8:0]  expect_low,
  output logic [12:0] release_row,

  // LOOKUP REQUESTS
  output logic        req_valid,
  input  logic        req_pop,
  output logic [16:0] req_position,
  output logic        req_peek,
  output logic        req_arrived,
  input  logic        hold_valid,
  input  logic [16:0] hold_position,
  input  logic        head_idle,

  // LOOKUP RESULTS
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [16:0] res_position,
  input  logic [15:0] res_candidate,
  input  logic [7:0]  res_literal,
  input  logic        guess_ready,

  // PEEK DECISION
  output logic        decide_valid,
  output logic        decide_commit,
  input  logic        decide_taken,

  // LINK FETCH
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [11:0] fetch_position,
  input  logic        fetch_rsp_valid,
  input  logic [15:0] fetch_rsp_link,

  // WALK
  output logic        walk_valid,
  input  logic        walk_ready,
  output logic [16:0] walk_position,
  output logic [15:0] walk_candidate,
  output logic        walk_link_valid,
  output logic [15:0] walk_link,
  output logic [8:0]  walk_limit,
  output logic        walk_pending,
  output logic [8:0]  walk_threshold,
  output logic        walk_unit,        // unit of the visit's walk
  input  logic        walk_done,
  output logic        walk_taken,
  input  logic [8:0]  walk_length,
  input  logic [12:0] walk_distance,
  input  logic        walk_took,        // walk_length was raised in the previous cycle

  // SECOND WALK, the position after the visit walked before the visit is decided
  output logic        spec_valid,
  input  logic        spec_ready,
  output logic [16:0] spec_position,
  output logic [15:0] spec_candidate,
  output logic        spec_link_valid,
  output logic [15:0] spec_link,
  output logic [8:0]  spec_limit,
  output logic        spec_abort,
  input  logic        walks_idle,

  // TOKENS
  output logic        tw_valid,
  input  logic        tw_ready,
  output logic        tw_match,
  output logic [7:0]  tw_literal,
  output logic [8:0]  tw_length,
  output logic [12:0] tw_distance,
  output logic        tw_tile_end,
  output logic [7:0]  tw_tag,
  output logic [16:0] tw_tile_bytes
);

  localparam int MAX_MATCH = 258;

  typedef enum logic [1:0] {
    IDLE, VISIT, WALK, DRAIN
  } phase_t;

  typedef struct packed {
    logic        match;
    logic [7:0]  literal;
    logic [8:0]  length;
    logic [12:0] distance;
    logic        tile_end;
  } token_t;

  typedef struct packed {
    logic [7:0]  literal;
    logic [8:0]  length;
    logic [12:0] distance;
    logic        tile_end;
  } match_t;                   // a token known to be a match

  typedef struct packed {
    logic [16:0] position;
    logic        peek;
  } request_t;

  phase_t      phase;
  logic [16:0] visit;
  logic        pending;
  logic [8:0]  pending_length;
  logic [12:0] pending_distance;
  logic [7:0]  pending_literal;
  logic        a_valid;
  logic [15:0] a_candidate;
  logic [7:0]  a_literal;
  logic        b_valid;
  logic [15:0] b_candidate;
  logic [7:0]  b_literal;
  logic [16:0] b_expect;       // position of the second lookup, and of b while b_valid
  logic [8:0]  length;
  logic        no_match;       // the walk length is 2 when no candidate was taken
  logic [12:0] distance;
  logic        spec;             // the other unit walks visit + 1
  logic        spec_live;
  logic        keep;             // the decision visits visit + 1, which the other unit already walks
  logic        result_for_a;     // the head's lookup is the visit, compared a cycle before its result
  logic        result_for_b;     // the head's lookup is b_expect, compared a cycle before its result
  logic        a_now;            // a is valid or its result is presented in this cycle
  logic        b_now;            // b is valid or its result is presented in this cycle
  logic        guess_ahead;      // the head holds the guess of b after a literal, and b's request will hit it

  // ARRIVAL, registered a cycle ahead
  logic signed [18:0] held;         // bytes in the rows written so far
  logic signed [18:0] walk_room;    // held less 258 and the visit
  logic signed [18:0] lookup_room;  // held less 3 and the visit
  logic [1:0]  visit_arrival;
  logic [1:0]  expect_arrival;
  logic        visit_arrived;
  logic        expect_arrived;
  logic        started;             // tile start in the previous cycle, when the flags are not valid

  // BYTES LEFT, arrived bytes (tile_bytes once last_known) less a position
  logic [16:0] visit_left;
  logic [16:0] expect_left;
  logic [16:0] visit_grown;         // with the row write of this cycle
  logic [16:0] expect_grown;

  // LINK FETCH, first link of each looked-up candidate
  logic        a_link_valid;
  logic [15:0] a_link;
  logic        b_link_valid;
  logic [15:0] b_link;
  logic        fetch_want;
  logic [15:0] fetch_candidate;
  logic        fetch_flight;
  logic [15:0] flight_candidate;
  logic        accept_a;
  logic        accept_b;
  logic        a_answer;
  logic        b_answer;

  // DECISION
  logic        decide;
  logic        cur;
  logic [16:0] next_visit;
  logic        next_pending;
  logic [8:0]  next_pending_length;
  logic [12:0] next_pending_distance;
  logic [7:0]  next_pending_literal;
  logic [16:0] next_expect;
  logic [1:0]  push_count;
  request_t    push0;
  request_t    push1;
  logic [1:0]  token_count_new;
  token_t      token0;
  match_t      token1;
  logic        peek_decide;
  logic        peek_commit;
  logic [16:0] after_match;
  logic [8:0]  visit_step;     // next_visit, next_expect and the pushes less the visit
  logic [8:0]  expect_step;
  logic [8:0]  push0_step;
  logic [8:0]  push1_step;

  // EARLY END LOOKUP, the end of the visit's first match requested before the decision
  logic        early_push;
  logic        early;             // requested for this visit
  logic [8:0]  early_length;
  logic        early_hit;         // the decision makes the requested match pending

  // REQUEST QUEUE
  request_t    queue [4];
  logic [1:0]  queue_arrival [4];  // position + 3 against the rows held a cycle before
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [1:0]  queue_push;

  // TOKEN QUEUE
  token_t      first_token;
  match_t      second_token;
  logic        token_read;
  logic [1:0]  token_count;
  logic        token_pop;

  function automatic logic [8:0] limit_of(input logic [16:0] left);
    return (left < 17'(MAX_MATCH)) ? left[8:0] : 9'(MAX_MATCH);
  endfunction

  // WALK START
  // The visit's walk may start from the head's result before a takes it, like the second walk.
  assign a_now          = a_valid || (res_valid && result_for_a);
  assign walk_valid     = (phase == VISIT) && a_now && visit_arrived;
  assign walk_position  = visit;
  assign walk_candidate = a_valid ? a_candidate : res_candidate;
  assign walk_link_valid = a_valid && a_link_valid;
  assign walk_link      = a_link;
  assign walk_limit     = last_known ? limit_of(visit_left) : 9'(MAX_MATCH);
  assign walk_pending   = pending;
  assign walk_threshold = pending_length;
  assign walk_taken     = decide;
  assign walk_unit      = cur;

  // SECOND WALK START
  // The second lookup is visit + 1 without a pending match and the end of the pending match with one, and its walk waits for the rule.
  // The walk may start from the head's result before b takes it, so the candidate is chosen from registers.
  assign b_now           = b_valid || (res_valid && result_for_b) || guess_ahead;
  assign spec_valid      = (phase == WALK) && !spec && !spec_abort && b_now && expect_arrived;
  assign spec_position   = b_expect;
  assign spec_candidate  = b_valid ? b_candidate : res_candidate;
  assign spec_link_valid = b_valid && b_link_valid;
  assign spec_link       = b_link;
  assign spec_limit      = last_known ? limit_of(expect_left) : 9'(MAX_MATCH);
  assign spec_live       = spec || (spec_valid && spec_ready);

  // DECISION
  assign decide      = (phase == WALK) && walk_done && (token_count == 2'd0) && (queue_count <= 3'd2) && !decide_valid;
  assign length      = walk_length;
  assign no_match    = (length[8:2] == 7'd0) && (length[1:0] != 2'd3);
  assign distance    = walk_distance;
  assign after_match = visit + {8'b0, length};

  always_comb begin
    next_visit            = visit + 17'd1;
    next_pending          = 1'b0;
    next_pending_length   = length;
    next_pending_distance = distance;
    next_pending_literal  = a_literal;
    next_expect           = visit + 17'd2;
    push_count            = 2'd1;
    push0                 = '{position: visit + 17'd2, peek: 1'b0};
    push1                 = '{position: after_match + 17'd1, peek: 1'b0};
    visit_step            = 9'd1;
    expect_step           = 9'd2;
    push0_step            = 9'd2;
    push1_step            = length + 9'd1;
    token_count_new       = 2'd1;
    token0                = '{match: 1'b0, literal: a_literal, length: length, distance: distance, tile_end: 1'b0};
    token1                = '{literal: a_literal, length: length, distance: distance, tile_end: 1'b0};
    peek_decide           = 1'b0;
    peek_commit           = 1'b0;

    if (!pending) begin
      if (no_match) begin
        token0.tile_end = last_known && (next_visit >= tile_bytes);
      end else if (cfg_lazy && length < cfg_nice) begin
        next_pending    = 1'b1;
        next_expect     = after_match;
        push_count      = early_hit ? 2'd0 : 2'd1;
        push0           = '{position: after_match, peek: 1'b1};
        expect_step     = length;
        push0_step      = length;
        token_count_new = 2'd0;
      end else begin
        next_visit     = after_match;
        next_expect    = after_match + 17'd1;
        push_count     = 2'd2;
        push0          = '{position: after_match, peek: 1'b0};
        visit_step     = length;
        expect_step    = length + 9'd1;
        push0_step     = length;
        token0.match   = 1'b1;
        token0.tile_end = last_known && (after_match >= tile_bytes);
      end
    end else if (!no_match) begin
      peek_decide   = 1'b1;
      token0        = '{match: 1'b0, literal: pending_literal, length: length, distance: distance, tile_end: 1'b0};
      if (length >= cfg_nice) begin
        next_visit      = after_match;
        next_expect     = after_match + 17'd1;
        push_count      = 2'd2;
        push0           = '{position: after_match, peek: 1'b0};
        visit_step      = length;
        expect_step     = length + 9'd1;
        push0_step      = length;
        token_count_new = 2'd2;
        token1.tile_end = last_known && (after_match >= tile_bytes);
      end else begin
        next_pending    = 1'b1;
        next_expect     = after_match;
        push_count      = 2'd2;
        push0           = '{position: visit + 17'd1, peek: 1'b0};
        push1           = '{position: after_match, peek: 1'b1};
        expect_step     = length;
        push0_step      = 9'd1;
        push1_step      = length;
        token_count_new = 2'd1;
      end
    end else begin
      peek_decide  = 1'b1;
      peek_commit  = 1'b1;
      next_visit   = visit - 17'd1 + {8'b0, pending_length};
      next_expect  = next_visit + 17'd1;
      push0        = '{position: next_visit + 17'd1, peek: 1'b0};
      visit_step   = pending_length - 9'd1;
      expect_step  = pending_length;
      push0_step   = pending_length;
      token0       = '{match: 1'b1, literal: pending_literal, length: pending_length, distance: pending_distance, tile_end: 1'b0};
      token0.tile_end = last_known && (next_visit >= tile_bytes);
    end
  end

  assign keep = spec_live && (pending ? no_match : (no_match || (cfg_lazy && length < cfg_nice))) && !token0.tile_end;

  // EARLY END LOOKUP
  // The first match that the visit's walk selects is nearly always the one that becomes pending, so its end
  // is requested as a held lookup in the cycle after the selection. A decision that makes exactly that
  // match pending pushes nothing, and any other one releases the held lookup without a write-back.
  assign early_push = (phase == WALK) && !decide && !early && !pending && cfg_lazy && walk_took && !no_match &&
                      (length < cfg_nice) && (queue_count != 3'd4);
  assign early_hit  = early && (length == early_length);

  always_ff @(posedge clk) begin
    if (rst || tile_start || decide) begin
      early <= 1'b0;
    end else if (early_push) begin
      early <= 1'b1;
    end
    if (early_push) begin
      early_length <= length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      cur        <= 1'b0;
      spec       <= 1'b0;
      spec_abort <= 1'b0;
    end else begin
      spec_abort <= decide && spec_live && !keep;
      if (decide) begin
        spec <= 1'b0;
      end else if (spec_valid && spec_ready) begin
        spec <= 1'b1;
      end
      if (decide && keep) begin
        cur <= !cur;
      end
    end
  end

  // PHASE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:   if (tile_start) phase <= VISIT;
        VISIT:  if (walk_valid && walk_ready) phase <= WALK;
        WALK:   if (decide && !keep) phase <= (last_known && next_visit >= tile_bytes) ? DRAIN : VISIT;
        DRAIN:  if (queue_count == 3'd0 && head_idle && !decide_valid && token_count == 2'd0 && !fetch_want && !fetch_flight && walks_idle && !spec_abort) phase <= IDLE;
        default: phase <= IDLE;
      endcase
    end
  end

  assign busy      = phase != IDLE;
  assign visit_low  = visit[8:0];
  assign expect_low = b_expect[8:0];

  // VISIT STATE
  assign res_ready = !decide;

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      visit    <= '0;
      pending  <= 1'b0;
      a_valid  <= 1'b0;
      b_valid  <= 1'b0;
      b_expect <= 17'd1;
    end else if (decide) begin
      visit            <= next_visit;
      pending          <= next_pending;
      pending_length   <= next_pending_length;
      pending_distance <= next_pending_distance;
      pending_literal  <= next_pending_literal;
      b_expect         <= next_expect;
      a_valid          <= b_valid && (b_expect == next_visit);
      a_candidate      <= b_candidate;
      a_literal        <= b_literal;
      b_valid          <= 1'b0;
    end else if (res_valid && res_ready) begin
      if ((res_position == visit) && !a_valid) begin
        a_valid     <= 1'b1;
        a_candidate <= res_candidate;
        a_literal   <= res_literal;
      end else if ((res_position != visit) && (res_position == b_expect) && !b_valid) begin
        b_valid     <= 1'b1;
        b_candidate <= res_candidate;
        b_literal   <= res_literal;
      end
    end
  end

  // EARLY RESULT
  // The head's position is compared with the visit and b_expect a cycle before its result, so either walk
  // can start from the result register. The compare is dropped when a decision or tile start moves them.
  always_ff @(posedge clk) begin
    result_for_a <= (res_position == visit) && !decide && !tile_start;
    result_for_b <= (res_position == b_expect) && (res_position != visit) && !decide && !tile_start;
  end

  // GUESS AHEAD
  // After a literal the head's held guess is visit + 2 when nothing else is queued, and the request pushed
  // now is the next lookup, so it hits the guess and no write falls between. The second walk then starts
  // from the held candidate in the cycle after the decision, a cycle before the result.
  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      guess_ahead <= 1'b0;
    end else begin
      guess_ahead <= decide && keep && !pending && no_match && (queue_count == 3'd0) && guess_ready &&
                     (res_position == visit + 17'd2);
    end
  end

  // ARRIVAL
  // A walk needs 258 bytes from its position and a lookup 3. These tests are made on the next
  // positions and registered, and the row write of the cycle picks the bit, which keeps adders and
  // the tile length out of the walk starts and lookup requests. On a decision every next position is
  // the visit plus a step of at most 259, so the step is compared with room formed from registers.
  // A tile start is left out because nothing reads the flags in the cycle after it.
  assign held         = $signed({2'b00, arrive_row, 4'b0000});
  assign walk_room    = held - 19'sd258 - $signed({2'b00, visit});
  assign lookup_room  = held - 19'sd3 - $signed({2'b00, visit});

  always_ff @(posedge clk) begin
    if (decide) begin
      visit_arrival  <= moco_pkg::arrival(walk_room, 17'(visit_step));
      expect_arrival <= moco_pkg::arrival(walk_room, 17'(expect_step));
    end else begin
      visit_arrival  <= moco_pkg::arrival(walk_room, 17'd0);
      expect_arrival <= moco_pkg::arrival(held - 19'sd258, b_expect);
    end
  end

  assign visit_arrived  = last_known || visit_arrival[row_grew];
  assign expect_arrived = last_known || expect_arrival[row_grew];

  always_ff @(posedge clk) begin
    started <= tile_start;
    if (!rst && started) begin
      assert (!walk_valid && !spec_valid);
    end
  end

  // BYTES LEFT
  // The walk limits are taken from counts of the bytes left, which grow with each row write and
  // shrink by the step of each decision, so the tile length never enters them. The step is taken
  // off last because it comes late.
  assign visit_grown  = row_first ? 17'(row_bytes) : visit_left + 17'(row_bytes);
  assign expect_grown = row_first ? 17'(row_bytes) - 17'd1 : expect_left + 17'(row_bytes);

  always_ff @(posedge clk) begin
    case ({row_go, decide})
      2'b00: ;
      2'b01: begin
        visit_left  <= visit_left - 17'(visit_step);
        expect_left <= visit_left - 17'(expect_step);
      end
      2'b10: begin
        visit_left  <= visit_grown;
        expect_left <= expect_grown;
      end
      default: begin
        visit_left  <= visit_grown - 17'(visit_step);
        expect_left <= visit_grown - 17'(expect_step);
      end
    endcase
  end

  // LINK FETCH
  // The link of a candidate never changes once written, so an answer is matched to the slots by candidate.
  // A slot is matched only while it is valid, because an empty slot still holds old or unknown head data.
  assign accept_a       = res_valid && res_ready && (res_position == visit) && !a_valid;
  assign accept_b       = res_valid && res_ready && (res_position != visit) && (res_position == b_expect) && !b_valid;
  assign fetch_valid    = fetch_want && !fetch_flight;
  assign fetch_position = fetch_candidate[11:0];
  assign a_answer       = fetch_rsp_valid && (accept_a ? flight_candidate == res_candidate : a_valid && flight_candidate == a_candidate);
  assign b_answer       = fetch_rsp_valid && (accept_b ? flight_candidate == res_candidate : b_valid && flight_candidate == b_candidate);

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      fetch_want   <= 1'b0;
      fetch_flight <= 1'b0;
    end else begin
      if (accept_a || accept_b) begin
        fetch_want <= 1'b1;
      end else if (fetch_valid && fetch_ready) begin
        fetch_want <= 1'b0;
      end
      if (fetch_valid && fetch_ready) begin
        fetch_flight <= 1'b1;
      end else if (fetch_rsp_valid) begin
        fetch_flight <= 1'b0;
      end
    end
    if (accept_a || accept_b) begin
      fetch_candidate <= res_candidate;
    end
    if (fetch_valid && fetch_ready) begin
      flight_candidate <= fetch_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      a_link_valid <= 1'b0;
      b_link_valid <= 1'b0;
    end else if (decide) begin
      a_link_valid <= b_link_valid || b_answer;
      a_link       <= b_answer ? fetch_rsp_link : b_link;
      b_link_valid <= 1'b0;
    end else begin
      if (accept_a || a_answer) begin
        a_link_valid <= a_answer;
      end
      if (a_answer) begin
        a_link <= fetch_rsp_link;
      end
      if (accept_b || b_answer) begin
        b_link_valid <= b_answer;
      end
      if (b_answer) begin
        b_link <= fetch_rsp_link;
      end
    end
  end

  // PEEK DECISION
  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      decide_valid <= 1'b0;
    end else if (decide && (peek_decide || (early && !early_hit))) begin
      decide_valid  <= 1'b1;
      decide_commit <= peek_commit;
    end else if (decide_taken) begin
      decide_valid <= 1'b0;
    end
  end

  // REQUEST QUEUE
  always_comb begin
    queue_push = 2'd0;
    if (tile_start) begin
      queue_push = 2'd2;
    end else if (decide) begin
      queue_push = push_count;
    end else if (early_push) begin
      queue_push = 2'd1;
    end
  end

  // Each entry carries its own arrival test, so that a lookup request waits on a flip-flop.
  // The two entries of a tile start need 3 and 4 bytes, which arrive with the first row.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      queue_arrival[entry] <= moco_pkg::arrival(held - 19'sd3, queue[entry].position);
    end
    if (decide) begin
      queue[queue_write]                 <= push0;
      queue[2'(queue_write + 1)]         <= push1;
      queue_arrival[queue_write]         <= moco_pkg::arrival(lookup_room, 17'(push0_step));
      queue_arrival[2'(queue_write + 1)] <= moco_pkg::arrival(lookup_room, 17'(push1_step));
    end
    if (early_push) begin
      queue[queue_write]         <= '{position: after_match, peek: 1'b1};
      queue_arrival[queue_write] <= moco_pkg::arrival(lookup_room, 17'(length));
    end
    if (tile_start) begin
      queue[queue_write]                 <= '{position: 17'd0, peek: 1'b0};
      queue[2'(queue_write + 1)]         <= '{position: 17'd1, peek: 1'b0};
      queue_arrival[queue_write]         <= 2'b10;
      queue_arrival[2'(queue_write + 1)] <= 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read  <= queue_read + 2'(req_pop);
      queue_write <= queue_write + queue_push;
      queue_count <= queue_count + 3'(queue_push) - 3'(req_pop);
    end
  end

  assign req_valid    = queue_count != 3'd0;
  assign req_position = queue[queue_read].position;
  assign req_peek     = queue[queue_read].peek;
  assign req_arrived  = last_known || queue_arrival[queue_read][row_grew];

  // BYTES STILL NEEDED
  assign release_row = (hold_valid && hold_position < visit) ? hold_position[16:4] : visit[16:4];

  // TOKEN QUEUE
  assign token_pop = tw_valid && tw_ready;

  // The second token of a decision is always a match. A held match bit would load only 1 and,
  // with no reset, be tied off by synthesis, leaving the RTL register without a partner.
  always_ff @(posedge clk) begin
    if (decide) begin
      first_token  <= token0;
      second_token <= token1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_count <= '0;
      token_read  <= 1'b0;
    end else if (decide) begin
      token_count <= token_count_new;
      token_read  <= 1'b0;
    end else if (token_pop) begin
      token_count <= token_count - 2'd1;
      token_read  <= 1'b1;
    end
  end

  assign tw_valid      = token_count != 2'd0;
  assign tw_match      = token_read || first_token.match;
  assign tw_literal    = token_read ? second_token.literal : first_token.literal;
  assign tw_length     = token_read ? second_token.length : first_token.length;
  assign tw_distance   = token_read ? second_token.distance : first_token.distance;
  assign tw_tile_end   = token_read ? second_token.tile_end : first_token.tile_end;
  assign tw_tag        = tile_tag;
  assign tw_tile_bytes = tile_bytes;

endmodule
