// Visit order and lazy decisions of a match engine, with its ring of lookup results and tokens.
module moco_lazy #(
  parameter int AHEAD = 32             // results held from the visit on, a power of two
)
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,        // clock-gate test enable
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

  // HEAD SCAN
  output logic        head_stop,
  output logic [16:0] head_visit,
  output logic        head_urgent,
  input  logic [16:0] scan_position,
  input  logic        head_idle,

  // LOOKUP RESULTS, one for every position in order
  input  logic        res_valid,
  input  logic [$clog2(AHEAD)-1:0] res_slot,   // position of the result, low bits
  input  logic [15:0] res_candidate,
  input  logic [7:0]  res_literal,

  // WALK
  output logic        walk_valid,
  input  logic        walk_ready,
  output logic [16:0] walk_position,
  output logic [15:0] walk_candidate,
  output logic [8:0]  walk_limit,
  output logic        walk_pending,
  output logic [8:0]  walk_threshold,
  output logic        walk_unit,        // unit of the visit's walk
  input  logic        walk_done,
  output logic        walk_taken,
  input  logic [8:0]  walk_length,
  input  logic [12:0] walk_distance,

  // SECOND WALK, the position after the visit walked before the visit is decided
  output logic        spec_valid,
  input  logic        spec_ready,
  output logic [16:0] spec_position,
  output logic [15:0] spec_candidate,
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
  localparam int SLOT_BITS = $clog2(AHEAD);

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
    logic [15:0] candidate;
    logic [7:0]  literal;
  } result_t;

  phase_t      phase;
  logic [16:0] visit;
  logic        pending;
  logic [8:0]  pending_length;
  logic [12:0] pending_distance;
  logic [7:0]  pending_literal;
  logic [16:0] b_expect;       // position of the second walk
  logic [8:0]  length;
  logic        no_match;       // the walk length is 2 when no candidate was taken
  logic [12:0] distance;
  logic        spec;             // the other unit walks b_expect
  logic        spec_live;
  logic        keep;             // the decision visits b_expect, which the other unit already walks

  // RESULT RING, position x in slot x mod AHEAD while it lies from the visit on
  result_t             ring [AHEAD];
  logic signed [17:0]  visit_ahead;    // results in the ring from the visit on
  logic signed [17:0]  expect_ahead;   // and from b_expect on
  logic [8:0]          expect_offset;  // b_expect less the visit
  logic                a_now;
  logic                b_now;
  result_t             a;
  logic [15:0]         b_candidate;

  // ARRIVAL, registered a cycle ahead
  logic signed [18:0] held;         // bytes in the rows written so far
  logic signed [18:0] walk_room;    // held less 258 and the visit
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

  // DECISION
  logic        decide;
  logic        cur;
  logic [16:0] next_visit;
  logic        next_pending;
  logic [16:0] next_expect;
  logic [1:0]  token_count_new;
  token_t      token0;
  token_t      token1;
  logic [16:0] after_match;
  logic [8:0]  visit_step;     // next_visit and next_expect less the visit
  logic [8:0]  expect_step;

  // TOKEN QUEUE
  token_t      tokens [2];
  logic        token_read;
  logic [1:0]  token_count;
  logic        token_pop;

  function automatic logic [8:0] limit_of(input logic [16:0] left);
    return (left < 17'(MAX_MATCH)) ? left[8:0] : 9'(MAX_MATCH);
  endfunction

  // RESULT RING
  // The head hands over one result a position, and holds a position back until it lies less than AHEAD
  // past the visit, so a slot is rewritten only after the visit has passed its position.
  assign a           = ring[visit[SLOT_BITS-1:0]];
  assign b_candidate = ring[b_expect[SLOT_BITS-1:0]].candidate;
  assign a_now       = visit_ahead > 18'sd0;
  assign b_now       = (expect_ahead > 18'sd0) && (expect_offset < 9'(AHEAD));

  // Each entry loads through its own clock gate, which saves the hold multiplexer of every ring bit.
  for (genvar entry = 0; entry < AHEAD; entry++) begin : g_ring
    logic    entry_clk;
    result_t stored;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (res_valid && res_slot == SLOT_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= '{candidate: res_candidate, literal: res_literal};
    end

    assign ring[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      visit_ahead   <= '0;
      expect_ahead  <= -18'sd1;
      expect_offset <= 9'd1;
    end else if (decide) begin
      visit_ahead   <= visit_ahead + 18'(res_valid) - 18'(visit_step);
      expect_ahead  <= visit_ahead + 18'(res_valid) - 18'(expect_step);
      expect_offset <= expect_step - visit_step;
    end else begin
      visit_ahead   <= visit_ahead + 18'(res_valid);
      expect_ahead  <= expect_ahead + 18'(res_valid);
    end
  end

  assign head_visit  = visit;
  assign head_urgent = visit_ahead < 18'sd2;
  assign head_stop   = (phase == IDLE) || (phase == DRAIN);

  // WALK START
  assign walk_valid     = (phase == VISIT) && a_now && visit_arrived;
  assign walk_position  = visit;
  assign walk_candidate = a.candidate;
  assign walk_limit     = last_known ? limit_of(visit_left) : 9'(MAX_MATCH);
  assign walk_pending   = pending;
  assign walk_threshold = pending_length;
  assign walk_taken     = decide;
  assign walk_unit      = cur;

  // SECOND WALK START
  // The second walk is visit + 1 without a pending match and the end of the pending match with one, and it waits for the rule.
  assign spec_valid      = (phase == WALK) && !spec && !spec_abort && b_now && expect_arrived;
  assign spec_position   = b_expect;
  assign spec_candidate  = b_candidate;
  assign spec_limit      = last_known ? limit_of(expect_left) : 9'(MAX_MATCH);
  assign spec_live       = spec || (spec_valid && spec_ready);

  // DECISION
  assign decide      = (phase == WALK) && walk_done && (token_count == 2'd0);
  assign length      = walk_length;
  assign no_match    = (length[8:2] == 7'd0) && (length[1:0] != 2'd3);
  assign distance    = walk_distance;
  assign after_match = visit + {8'b0, length};

  always_comb begin
    next_visit      = visit + 17'd1;
    next_pending    = 1'b0;
    next_expect     = visit + 17'd2;
    visit_step      = 9'd1;
    expect_step     = 9'd2;
    token_count_new = 2'd1;
    token0          = '{match: 1'b0, literal: a.literal, length: length, distance: distance, tile_end: 1'b0};
    token1          = '{match: 1'b1, literal: a.literal, length: length, distance: distance, tile_end: 1'b0};

    if (!pending) begin
      if (no_match) begin
        token0.tile_end = last_known && (next_visit >= tile_bytes);
      end else if (cfg_lazy && length < cfg_nice) begin
        next_pending    = 1'b1;
        next_expect     = after_match;
        expect_step     = length;
        token_count_new = 2'd0;
      end else begin
        next_visit      = after_match;
        next_expect     = after_match + 17'd1;
        visit_step      = length;
        expect_step     = length + 9'd1;
        token0.match    = 1'b1;
        token0.tile_end = last_known && (after_match >= tile_bytes);
      end
    end else if (!no_match) begin
      token0 = '{match: 1'b0, literal: pending_literal, length: length, distance: distance, tile_end: 1'b0};
      if (length >= cfg_nice) begin
        next_visit      = after_match;
        next_expect     = after_match + 17'd1;
        visit_step      = length;
        expect_step     = length + 9'd1;
        token_count_new = 2'd2;
        token1.tile_end = last_known && (after_match >= tile_bytes);
      end else begin
        next_pending    = 1'b1;
        next_expect     = after_match;
        expect_step     = length;
      end
    end else begin
      next_visit      = visit - 17'd1 + {8'b0, pending_length};
      next_expect     = next_visit + 17'd1;
      visit_step      = pending_length - 9'd1;
      expect_step     = pending_length;
      token0          = '{match: 1'b1, literal: pending_literal, length: pending_length, distance: pending_distance, tile_end: 1'b0};
      token0.tile_end = last_known && (next_visit >= tile_bytes);
    end
  end

  assign keep = spec_live && (pending ? no_match : (no_match || (cfg_lazy && length < cfg_nice))) && !token0.tile_end;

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
        DRAIN:  if (head_idle && token_count == 2'd0 && walks_idle && !spec_abort) phase <= IDLE;
        default: phase <= IDLE;
      endcase
    end
  end

  assign busy       = phase != IDLE;
  assign visit_low  = visit[8:0];
  assign expect_low = b_expect[8:0];

  // VISIT STATE
  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      visit    <= '0;
      pending  <= 1'b0;
      b_expect <= 17'd1;
    end else if (decide) begin
      visit            <= next_visit;
      pending          <= next_pending;
      pending_length   <= length;
      pending_distance <= distance;
      pending_literal  <= a.literal;
      b_expect         <= next_expect;
    end
  end

  // ARRIVAL
  // A walk needs 258 bytes from its position. The test is made on the next positions and registered,
  // and the row write of the cycle picks the bit, which keeps adders and the tile length out of the
  // walk starts. On a decision every next position is the visit plus a step of at most 259, so the
  // step is compared with room formed from registers. A tile start is left out because nothing reads
  // the flags in the cycle after it.
  assign held      = $signed({2'b00, arrive_row, 4'b0000});
  assign walk_room = held - 19'sd258 - $signed({2'b00, visit});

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

  // BYTES STILL NEEDED
  assign release_row = (scan_position < visit) ? scan_position[16:4] : visit[16:4];

  // TOKEN QUEUE
  assign token_pop = tw_valid && tw_ready;

  always_ff @(posedge clk) begin
    if (decide) begin
      tokens[0] <= token0;
      tokens[1] <= token1;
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
  assign tw_match      = tokens[token_read].match;
  assign tw_literal    = tokens[token_read].literal;
  assign tw_length     = tokens[token_read].length;
  assign tw_distance   = tokens[token_read].distance;
  assign tw_tile_end   = tokens[token_read].tile_end;
  assign tw_tag        = tile_tag;
  assign tw_tile_bytes = tile_bytes;

endmodule
