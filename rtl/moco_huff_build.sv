// Builds length-limited Huffman code lengths from symbol counts.
module moco_huff_build (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             start,
  input  logic [8:0]       symbols,
  input  logic [3:0]       max_length,
  input  logic             load_valid,
  output logic             load_ready,
  input  logic [11:0]      load_count,
  input  logic             length_enable,      // the length store may be written
  output logic             length_valid,
  output logic [8:0]       length_symbol,
  output logic [3:0]       length_value,
  output logic [15:1][8:0] length_levels,      // codes of each length, valid with done
  output logic             done
);

  localparam int ROWS       = 286;
  localparam int MERGES_MAX = ROWS - 1;
  localparam int GROUP      = 16;
  localparam int GROUPS     = (ROWS + GROUP - 1) / GROUP;
  localparam int NODES      = 144;  // live internal nodes, at most half the leaves
  localparam int KRAFT_BITS = 17;   // 2^15 plus one unit per clamped leaf
  localparam int QUEUE      = 4;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SETTLE,
    DECIDE,
    ADD,
    DEPTH_READ,
    DEPTH,
    LIMIT,
    ASSIGN_WAIT,
    ASSIGN,
    PAIR,
    FLUSH,
    DONE
  } state_t;

  state_t state;

  logic [8:0]  symbol_total;
  logic [3:0]  limit;
  logic [8:1]  row_base;        // row of symbol 0 above bit 0, which is symbol_total[0]
  logic [8:0]  load_index;
  logic [8:0]  leaves;          // nonzero counts

  // COUNT ROWS
  logic                   shift_valid;
  logic [11:0]            shift_count;
  logic [8:0]             shift_symbol;
  logic [ROWS-1:0][11:0]  row_count;     // symbol s in row row_base + s
  logic [ROWS-1:0][11:0]  row_stored;    // odd rows inverted
  logic [ROWS-1:0]        nonzero;
  logic [ROWS-1:0]        live;          // not yet ranked in this pass
  logic [ROWS-1:0]        candidate;     // count group being ranked
  logic [ROWS-1:0]        found;         // next count group as the search narrows it
  logic [ROWS-1:0]        probe_bit;
  logic [ROWS-1:0]        first;

  // SEARCH
  logic        pass_start;
  logic        passing;
  logic        search_active;
  logic        search_first;
  logic        search_ready;
  logic [11:0] probe;           // one-hot bit under test
  logic [GROUPS-1:0][11:0] group_probe;  // copies of probe for each group of rows
  logic [GROUPS-1:0]       group_first;  // copies of search_first
  logic [11:0] search_value;
  logic [11:0] group_value;
  logic [11:0] count_or;
  logic [11:0] top_probe;
  logic        zero_any;
  logic        candidate_any;   // registered beside the candidate flags
  logic        extract_fire;
  logic [8:0]  rank;
  logic        sort_done;

  // LEAF QUEUE
  logic [11:0] leaf_queue [QUEUE];
  logic [2:0]  leaf_count;
  logic [1:0]  leaf_pop;

  // MERGE
  logic [NODES-1:0][11:0] node_stored;   // newest at 0, even entries inverted
  logic [7:0]  node_live;
  logic [11:0] node_first;
  logic [11:0] node_second;
  logic        node_second_valid;
  logic [11:0] operand_a;
  logic [11:0] operand_b;
  logic [11:0] node_sum;
  logic [8:0]  merge_index;
  logic [MERGES_MAX-1:0][1:0] record_stored;  // leaves taken by each merge, newest at 0, even entries inverted
  logic        decide_go;
  logic        merges_done;

  // LEVELS
  logic [1:0]  children_value;
  logic        depth_final;
  logic [3:0]  level;
  logic [14:0] level_unit;      // Kraft weight of one code at the current level
  logic [8:0]  remaining;
  logic [8:0]  next_level;
  logic [8:0]  level_count [1:15];
  logic [KRAFT_BITS-1:0] kraft;
  logic        kraft_over;

  // ASSIGN
  logic [3:0]  assign_length;
  logic [8:0]  assign_left;
  logic        pair;            // two leaves, both of length 1
  logic        pair_step;
  logic [8:0]  pair_symbol;
  logic        out_valid;
  logic [8:0]  out_row;
  logic [3:0]  out_length;

  logic accept;

  assign load_ready  = (state == LOAD);
  assign accept      = load_valid && load_ready;
  assign done        = (state == DONE);
  assign passing     = (state == DECIDE || state == ADD || state == ASSIGN);
  assign pass_start  = (state == SETTLE && !shift_valid && !pair)
                    || (state == ASSIGN_WAIT && length_enable && !pair);
  assign merges_done = (merge_index == leaves - 9'd2);
  assign sort_done   = (rank == leaves);
  assign decide_go   = (leaf_count >= 3'd2) || sort_done;
  assign pair        = (leaves <= 9'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      state <= LOAD;
    end else begin
      case (state)
        LOAD: begin
          if (accept && load_index == symbol_total - 9'd1) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (!shift_valid) begin
            state <= pair ? ASSIGN_WAIT : DECIDE;
          end
        end
        DECIDE: begin
          if (decide_go) begin
            state <= ADD;
          end
        end
        ADD: begin
          state <= merges_done ? DEPTH_READ : DECIDE;
        end
        DEPTH_READ: begin
          state <= DEPTH;
        end
        DEPTH: begin
          if (depth_final) begin
            state <= LIMIT;
          end
        end
        LIMIT: begin
          if (!kraft_over) begin
            state <= ASSIGN_WAIT;
          end
        end
        ASSIGN_WAIT: begin
          if (length_enable) begin
            state <= pair ? PAIR : ASSIGN;
          end
        end
        ASSIGN: begin
          if (extract_fire && rank + 9'd1 == leaves) begin
            state <= FLUSH;
          end
        end
        PAIR: begin
          if (pair_step) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!out_valid) begin
            state <= DONE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // ROWS is even, so bit 0 of the row of symbol 0 always equals symbols[0]. It is read from
  // symbol_total, because synthesis merges a register of its own into symbol_total[0] and the
  // sign-off rtl report then finds no partner for row_base[0].
  always_ff @(posedge clk) begin
    if (start) begin
      symbol_total <= symbols;
      limit        <= max_length;
      row_base     <= 8'((9'(ROWS) - symbols) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_index <= '0;
    end else if (accept) begin
      load_index <= load_index + 9'd1;
    end
  end

  // LOAD BOOKKEEPING

  // Counts are registered once, so the port drives one row and the gate enable comes from a flop.
  logic [1:0] zeros_seen;
  logic [8:0] first_zero;
  logic [8:0] second_zero;
  logic [8:0] first_nonzero;
  logic [8:0] second_nonzero;
  logic       shift_nonzero;

  assign shift_nonzero = (shift_count != 12'd0);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    shift_count  <= load_count;
    shift_symbol <= load_index;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      leaves     <= '0;
      count_or   <= '0;
      zeros_seen <= '0;
    end else if (shift_valid) begin
      if (shift_nonzero) begin
        leaves   <= leaves + 9'd1;
        count_or <= count_or | shift_count;
      end else if (zeros_seen != 2'd2) begin
        zeros_seen <= zeros_seen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid && !shift_nonzero && zeros_seen == 2'd0) begin
      first_zero <= shift_symbol;
    end
    if (shift_valid && !shift_nonzero && zeros_seen == 2'd1) begin
      second_zero <= shift_symbol;
    end
    if (shift_valid && shift_nonzero && leaves == 9'd0) begin
      first_nonzero <= shift_symbol;
    end
    if (shift_valid && shift_nonzero && leaves == 9'd1) begin
      second_nonzero <= shift_symbol;
    end
  end

  // COUNT ROWS

  // The rows form one shift register under a single clock gate, so a held count costs no
  // multiplexer. They are never rewritten during a build, because the second pass ranks
  // the same counts again. Every stage inverts, so that each row loads straight from the
  // inverted output of the row before it and the chain needs no inverters. The shift
  // registers of the node queue and the merge record are inverted alike.
  logic rows_clk;

  moco_clk_gate u_rows_gate (
    .clk         (clk),
    .enable      (shift_valid || start),
    .test_enable (test_mode),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    row_stored <= ~{shift_count, row_stored[ROWS-1:1]};
    nonzero   <= start ? '0 : {shift_nonzero, nonzero[ROWS-1:1]};
  end

  for (genvar i = 0; i < ROWS; i++) begin : g_rows
    assign row_count[i] = (i % 2 == 1) ? ~row_stored[i] : row_stored[i];
  end

  // MINIMUM SEARCH

  // The smallest live count is found one bit a cycle from the top bit of any count down. All
  // rows of that count are then ranked lowest symbol first, which is the tie rule. The next
  // search runs while the current group is ranked.
  logic [ROWS-1:0] pool;
  logic            candidate_more;
  logic            group_last;
  logic            handoff;

  // Every group of 16 rows has its own copy of the probe and the first-step flag, so that no
  // flop drives rows across the whole builder. The copies take neither the start nor the
  // hand-off. A probe waits at the top bit between searches, and a step is the first one when
  // the probe did not shift in the cycle before. Each copy reads its own bit 0, which keeps
  // synthesis from merging them.
  always_ff @(posedge clk) begin
    if (search_active && !probe[0]) begin
      probe <= probe >> 1;
    end else begin
      probe <= top_probe;
    end
    search_first <= !(search_active && !probe[0]);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_copies
    always_ff @(posedge clk) begin
      if (search_active && !group_probe[g][0]) begin
        group_probe[g] <= group_probe[g] >> 1;
      end else begin
        group_probe[g] <= top_probe;
      end
      group_first[g] <= !(search_active && !group_probe[g][0]);
    end
  end

  for (genvar i = 0; i < ROWS; i++) begin : g_probe
    assign probe_bit[i] = |(row_count[i] & group_probe[i / GROUP]);
    assign pool[i]      = group_first[i / GROUP] ? (live[i] && !candidate[i]) : found[i];
  end

  assign zero_any = |(pool & ~probe_bit);

  always_comb begin
    top_probe = 12'd1;
    for (int b = 1; b < 12; b++) begin
      if (count_or[b]) begin
        top_probe = 12'(12'd1 << b);
      end
    end
  end

  // Lowest candidate, in groups of 16 to keep the priority chain short
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_below;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = 1'b0;
      for (int k = 0; k < GROUP; k++) begin
        if (g * GROUP + k < ROWS) begin
          group_any[g] = group_any[g] | candidate[g * GROUP + k];
        end
      end
    end
  end

  assign group_below[0] = 1'b0;

  for (genvar g = 1; g < GROUPS; g++) begin : g_below
    assign group_below[g] = group_below[g-1] | group_any[g-1];
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic seen;
      seen = group_below[g];
      for (int k = 0; k < GROUP; k++) begin
        if (g * GROUP + k < ROWS) begin
          first[g * GROUP + k] = candidate[g * GROUP + k] && !seen;
          seen = seen | candidate[g * GROUP + k];
        end
      end
    end
  end

  // The hand-off only asks whether any candidate, or more than one, is left. Both answers are
  // registered with the candidate flags, so the hand-off starts from flops. Balanced trees give
  // them from the found flags at the hand-off, and when the lowest candidate leaves, "any"
  // takes the old "more" and "more" tells whether three or more were left.
  function automatic logic at_least(input logic [ROWS-1:0] bits, input int number);
    logic [511:0] any;
    logic [511:0] many;
    logic [511:0] lots;
    any  = 512'(bits);
    many = '0;
    lots = '0;
    for (int width = 256; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        lots[k] = lots[2*k] | lots[2*k+1] | (many[2*k] & any[2*k+1]) | (any[2*k] & many[2*k+1]);
        many[k] = many[2*k] | many[2*k+1] | (any[2*k] & any[2*k+1]);
        any[k]  = any[2*k] | any[2*k+1];
      end
    end
    return (number == 3) ? lots[0] : many[0];
  endfunction

  assign extract_fire   = passing && candidate_any && (state == ASSIGN || leaf_count != 3'(QUEUE));
  assign group_last     = !candidate_any || (extract_fire && !candidate_more);
  assign handoff        = search_ready && group_last;

  // A search that starts with the last group finds nothing and is dropped when the pass ends.
  always_ff @(posedge clk) begin
    if (rst || start || state == DEPTH_READ || state == FLUSH) begin
      search_active <= 1'b0;
      search_ready  <= 1'b0;
      rank          <= '0;
    end else if (passing || pass_start) begin
      if (extract_fire) begin
        rank <= rank + 9'd1;
      end
      if (pass_start || (handoff && !sort_done)) begin
        search_active <= 1'b1;
      end else if (search_active) begin
        if (probe[0]) begin
          search_active <= 1'b0;
          search_ready  <= 1'b1;
        end
      end
      if (pass_start) begin
        rank         <= '0;
        search_ready <= 1'b0;
      end else if (handoff) begin
        search_ready <= 1'b0;
        group_value  <= search_value;
      end
    end
  end

  // Each step shifts its result bit in from the bottom, and the first step clears the rest.
  always_ff @(posedge clk) begin
    if (search_active) begin
      search_value <= {search_first ? 11'd0 : search_value[10:0], !zero_any};
    end
  end

  // ROW FLAGS
  logic live_clk;
  logic candidate_clk;
  logic found_clk;

  moco_clk_gate u_live_gate (
    .clk         (clk),
    .enable      (rst || pass_start || extract_fire),
    .test_enable (test_mode),
    .gated_clk   (live_clk)
  );

  moco_clk_gate u_candidate_gate (
    .clk         (clk),
    .enable      (rst || start || pass_start || extract_fire || handoff),
    .test_enable (test_mode),
    .gated_clk   (candidate_clk)
  );

  moco_clk_gate u_found_gate (
    .clk         (clk),
    .enable      (rst || start || search_active),
    .test_enable (test_mode),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge live_clk) begin
    if (rst) begin
      live <= '0;
    end else if (pass_start) begin
      live <= nonzero;
    end else begin
      live <= live & ~first;
    end
  end

  always_ff @(posedge candidate_clk) begin
    if (rst || start || pass_start) begin
      candidate      <= '0;
      candidate_any  <= 1'b0;
      candidate_more <= 1'b0;
    end else if (handoff) begin
      candidate      <= found;
      candidate_any  <= |found;
      candidate_more <= at_least(found, 2);
    end else begin
      candidate      <= candidate & ~first;
      candidate_any  <= candidate_more;
      candidate_more <= at_least(candidate, 3);
    end
  end

  always_ff @(posedge found_clk) begin
    if (rst || start) begin
      found <= '0;
    end else begin
      found <= pool & ~(zero_any ? probe_bit : '0);
    end
  end

  // LEAF QUEUE

  // Ranked counts of the first pass wait here for the merge, which takes up to two at a time.
  logic leaf_push;

  assign leaf_push = extract_fire && state != ASSIGN;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      leaf_count <= '0;
    end else begin
      leaf_count <= leaf_count + 3'(leaf_push) - 3'(leaf_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE; q++) begin
      if (leaf_push && 3'(q) == leaf_count - 3'(leaf_pop)) begin
        leaf_queue[q] <= group_value;
      end else if (q + int'(leaf_pop) < QUEUE) begin
        leaf_queue[q] <= leaf_queue[q + int'(leaf_pop)];
      end
    end
  end

  // MERGE DECISION

  // On equal weight the leaf is taken, which keeps the tree as shallow as possible.
  logic       first_leaf;
  logic       second_leaf;
  logic [1:0] leaves_taken;
  logic [1:0] nodes_taken;
  logic [11:0] leaf_first_weight;
  logic [11:0] leaf_second_weight;

  assign leaf_first_weight  = leaf_queue[0];
  assign leaf_second_weight = leaf_queue[1];
  assign first_leaf  = (leaf_count != 3'd0) && (node_live == 8'd0 || leaf_first_weight <= node_first);
  assign second_leaf = first_leaf
                     ? (leaf_count >= 3'd2) && (node_live == 8'd0 || leaf_second_weight <= node_first)
                     : (leaf_count != 3'd0) && (!node_second_valid || leaf_first_weight <= node_second);
  assign leaves_taken = {1'b0, first_leaf} + {1'b0, second_leaf};
  assign nodes_taken  = 2'd2 - leaves_taken;
  assign leaf_pop     = (state == DECIDE && decide_go) ? leaves_taken : 2'd0;

  // Sums saturate at 4095. A node of that weight is taken after every leaf of 4095 or less,
  // which is also the order of the exact sum, and once the leaves are gone nodes are taken in
  // queue order without a compare.
  logic [12:0] node_total;

  assign node_total = {1'b0, operand_a} + {1'b0, operand_b};
  assign node_sum   = node_total[12] ? 12'hFFF : node_total[11:0];

  // NODE QUEUE

  // Nodes shift in at entry 0 under one clock gate, so the oldest live node sits at entry
  // node_live - 1. The head pair is read through the even and odd entries.
  logic node_clk;
  logic [7:0]  head_index;
  logic [6:0]  even_index;
  logic [6:0]  odd_index;
  logic [11:0] node_even;
  logic [11:0] node_odd;
  logic [11:0] node_head;
  logic [11:0] node_next;

  moco_clk_gate u_node_gate (
    .clk         (clk),
    .enable      (state == ADD),
    .test_enable (test_mode),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_stored <= ~{node_stored[NODES-2:0], node_sum};
  end

  assign head_index = node_live - 8'd1;
  assign even_index = head_index[7:1];
  assign odd_index  = head_index[0] ? head_index[7:1] : head_index[7:1] - 7'd1;
  assign node_even  = ~node_stored[{even_index, 1'b0}];
  assign node_odd   = node_stored[{odd_index, 1'b1}];
  assign node_head  = head_index[0] ? node_odd : node_even;
  assign node_next  = head_index[0] ? node_even : node_odd;

  always_ff @(posedge clk) begin
    if (start) begin
      node_live         <= '0;
      node_second_valid <= 1'b0;
    end else if (state == DECIDE && decide_go) begin
      node_live <= node_live - {6'd0, nodes_taken};
      operand_a <= first_leaf ? leaf_first_weight : node_first;
      operand_b <= second_leaf ? (first_leaf ? leaf_second_weight : leaf_first_weight)
                               : (first_leaf ? node_first : node_second);
    end else if (state == ADD) begin
      node_live         <= node_live + 8'd1;
      node_first        <= (node_live == 8'd0) ? node_sum : node_head;
      node_second       <= (node_live == 8'd1) ? node_sum : node_next;
      node_second_valid <= (node_live != 8'd0);
    end
  end

  // MERGE RECORD

  // Pushed at each merge, newest at entry 0. The level walk reads it from entry 0 up, which is
  // from the root down.
  logic record_push;
  logic record_clk;
  logic [8:0] record_read;

  assign record_push = (state == DECIDE) && decide_go;

  moco_clk_gate u_record_gate (
    .clk         (clk),
    .enable      (record_push),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_stored <= ~{record_stored[MERGES_MAX-2:0], leaves_taken};
  end

  always_ff @(posedge clk) begin
    if (state == DEPTH_READ || state == DEPTH) begin
      record_read <= record_read + 9'd1;
    end else begin
      record_read <= '0;
    end
  end

  // LEVEL COUNTS

  // The merges are read back from the root down. Internal nodes then come level by level,
  // so three counters stand in for the parent pointers of the textbook method.
  logic [8:0] children_sum;

  assign children_sum = next_level + 9'd2 - {7'd0, children_value};

  always_ff @(posedge clk) begin
    if (start) begin
      merge_index <= '0;
    end else if (state == ADD && merges_done) begin
      merge_index <= leaves - 9'd2;
    end else if (state == ADD) begin
      merge_index <= merge_index + 9'd1;
    end else if (state == DEPTH_READ || state == DEPTH) begin
      merge_index <= merge_index - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DEPTH_READ || state == DEPTH) begin
      children_value <= (record_read < 9'(MERGES_MAX))
                        ? (record_read[0] ? record_stored[record_read] : ~record_stored[record_read]) : 2'd0;
      depth_final    <= (merge_index == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DEPTH_READ) begin
      level      <= 4'd1;
      level_unit <= 15'(15'd1 << (limit - 4'd1));
      remaining  <= 9'd1;
      next_level <= '0;
    end else if (state == DEPTH) begin
      if (remaining == 9'd1) begin
        remaining  <= children_sum;
        next_level <= '0;
        if (level != limit) begin
          level      <= level + 4'd1;
          level_unit <= level_unit >> 1;
        end
      end else begin
        remaining  <= remaining - 9'd1;
        next_level <= children_sum;
      end
    end
  end

  // KRAFT REPAIR

  // Each step takes one code off the longest level and splits the deepest shorter code.
  logic [15:0] kraft_full;
  logic [KRAFT_BITS-1:0] kraft_step;
  logic [3:0]  split_level;

  assign kraft_full = 16'(16'd1 << limit);
  assign kraft_over = (kraft > KRAFT_BITS'(kraft_full));

  always_comb begin
    split_level = 4'd0;
    for (int d = 1; d < 15; d++) begin
      if (d < limit && level_count[d] != 9'd0) begin
        split_level = 4'(d);
      end
    end
  end

  always_comb begin
    case (children_value)
      2'd1:    kraft_step = KRAFT_BITS'(level_unit);
      2'd2:    kraft_step = KRAFT_BITS'({level_unit, 1'b0});
      default: kraft_step = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == DEPTH_READ) begin
      kraft <= '0;
    end else if (state == DEPTH) begin
      kraft <= kraft + kraft_step;
    end else if (state == LIMIT && kraft_over) begin
      kraft <= kraft - KRAFT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 1; d <= 15; d++) begin
      if (state == DEPTH_READ || (state == SETTLE && !shift_valid && pair)) begin
        level_count[d] <= (d == 1 && state == SETTLE) ? 9'd2 : 9'd0;
      end else if (state == DEPTH && level == 4'(d)) begin
        level_count[d] <= level_count[d] + {7'd0, children_value};
      end else if (state == LIMIT && kraft_over) begin
        if (4'(d) == limit && 4'(d) == split_level + 4'd1) begin
          level_count[d] <= level_count[d] + 9'd1;
        end else if (4'(d) == limit) begin
          level_count[d] <= level_count[d] - 9'd1;
        end else if (4'(d) == split_level + 4'd1) begin
          level_count[d] <= level_count[d] + 9'd2;
        end else if (4'(d) == split_level) begin
          level_count[d] <= level_count[d] - 9'd1;
        end
      end
    end
  end

  for (genvar d = 1; d <= 15; d++) begin : g_levels
    assign length_levels[d] = level_count[d];
  end

  // ASSIGN

  // The second pass ranks the counts again and hands out the lengths in rank order, longest
  // first, one symbol a cycle.
  logic [3:0] top_level;
  logic [3:0] lower_level;
  logic [8:0] first_row;

  always_comb begin
    top_level   = 4'd0;
    lower_level = 4'd0;
    for (int d = 1; d <= 15; d++) begin
      if (4'(d) <= limit && level_count[d] != 9'd0) begin
        top_level = 4'(d);
      end
      if (4'(d) < assign_length && level_count[d] != 9'd0) begin
        lower_level = 4'(d);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ASSIGN_WAIT) begin
      assign_length <= top_level;
      assign_left   <= level_count[top_level == 4'd0 ? 4'd1 : top_level];
    end else if (state == ASSIGN && extract_fire) begin
      if (assign_left == 9'd1) begin
        assign_length <= lower_level;
        assign_left   <= level_count[lower_level == 4'd0 ? 4'd1 : lower_level];
      end else begin
        assign_left <= assign_left - 9'd1;
      end
    end
  end

  always_comb begin
    first_row = '0;
    for (int i = 0; i < ROWS; i++) begin
      if (first[i]) begin
        first_row = first_row | 9'(i);
      end
    end
  end

  // The two leaves of a small alphabet are the nonzero symbols, then the lowest zero ones.
  always_comb begin
    if (!pair_step) begin
      pair_symbol = (leaves == 9'd0) ? first_zero : first_nonzero;
    end else if (leaves == 9'd2) begin
      pair_symbol = second_nonzero;
    end else begin
      pair_symbol = (leaves == 9'd1) ? first_zero : second_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pair_step <= 1'b0;
    end else if (state == PAIR) begin
      pair_step <= 1'b1;
    end
  end

  // OUTPUT

  // The row number is registered before the subtraction to keep the encoder off the output.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      out_valid    <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      out_valid    <= (state == ASSIGN && extract_fire) || state == PAIR;
      length_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_row       <= (state == PAIR) ? pair_symbol + {row_base, symbol_total[0]} : first_row;
    out_length    <= (state == PAIR) ? 4'd1 : assign_length;
    length_symbol <= out_row - {row_base, symbol_total[0]};
    length_value  <= out_length;
  end

endmodule
