// Builds length-limited Huffman code lengths from symbol counts.
module moco_huff_build (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        start,
  input  logic [8:0]  symbols,
  input  logic [3:0]  max_length,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [11:0] load_count,
  output logic        done,
  input  logic [8:0]  length_symbol,
  output logic [3:0]  length_value
);

  localparam int SYMBOLS_MAX = 286;
  localparam int MERGES_MAX  = SYMBOLS_MAX - 1;
  localparam int GROUP       = 16;
  localparam int GROUPS      = (SYMBOLS_MAX + GROUP - 1) / GROUP;
  localparam int NODES       = 144;  // live internal nodes, at most half the leaves
  localparam int WEIGHT_BITS = 13;   // node weights saturate at 4096
  localparam int KRAFT_BITS  = 17;   // 2^15 plus one unit per clamped leaf
  localparam int QUEUE       = 4;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    FILL,
    DECIDE,
    ADD,
    DEPTH_READ,
    DEPTH,
    LIMIT,
    ASSIGN_COMPARE,
    ASSIGN_WRITE,
    DONE
  } state_t;

  state_t state;

  logic [8:0]  symbol_total;
  logic [3:0]  limit;
  logic [8:0]  load_index;
  logic [8:0]  leaves;          // nonzero counts, fillers included

  // WRITE PORT
  logic        write_valid;
  logic [8:0]  write_index;
  logic [11:0] write_data;
  logic        write_nonzero;

  // SYMBOL TABLE
  logic [11:0] table_value [SYMBOLS_MAX];  // count, then rank, then length
  logic [11:0] table_data;
  logic [SYMBOLS_MAX-1:0] live;             // counted and not yet ranked
  logic [SYMBOLS_MAX-1:0] pending;          // ranked and not yet given a length
  logic [SYMBOLS_MAX-1:0] candidate;        // count group being ranked
  logic [SYMBOLS_MAX-1:0] found;            // next count group as the search narrows it
  logic [SYMBOLS_MAX-1:0] probe_bit;
  logic [SYMBOLS_MAX-1:0] first;
  logic [11:0] probe;                       // one-hot bit under test
  logic        live_data;
  logic        pending_data;

  // SORT
  logic        search_active;
  logic        search_first;
  logic        extract_fire;
  logic [11:0] search_value;
  logic [11:0] count_or;
  logic [11:0] top_probe;
  logic        zero_any;
  logic        candidate_any;
  logic [8:0]  rank;
  logic        sort_done;

  // LEAF QUEUE
  logic [11:0] leaf_queue [QUEUE];
  logic [2:0]  leaf_count;
  logic        leaf_push;
  logic [1:0]  leaf_pop;

  // MERGE
  logic [WEIGHT_BITS-1:0] node_weight [NODES];
  logic [7:0]  node_head;
  logic [7:0]  node_tail;
  logic [7:0]  node_live;
  logic [WEIGHT_BITS-1:0] node_first;
  logic [WEIGHT_BITS-1:0] node_second;
  logic        node_second_valid;
  logic [WEIGHT_BITS-1:0] operand_a;
  logic [WEIGHT_BITS-1:0] operand_b;
  logic [8:0]  merge_index;
  logic [MERGES_MAX-1:0][1:0] record_stack;  // leaves taken by each merge, newest at 0
  logic        decide_go;

  // LEVELS
  logic [1:0]  children_value;
  logic        depth_final;
  logic [3:0]  level;
  logic [14:0] level_unit;      // Kraft weight of one code at the current level
  logic [8:0]  remaining;
  logic [8:0]  next_level;
  logic [8:0]  level_count [1:15];
  logic [KRAFT_BITS-1:0] kraft;

  // ASSIGN
  logic [3:0]  assign_length;
  logic [8:0]  threshold;
  logic        assign_all;
  logic [8:0]  rank_probe;
  logic        threshold_bit;
  logic        assign_write;
  logic        assign_init;     // load the threshold of the next length
  logic        next_all;

  // CONTROL
  logic accept;
  logic merges_done;
  logic kraft_over;
  logic fill_needed;
  logic fill_done;

  assign load_ready  = (state == LOAD);
  assign accept      = load_valid && load_ready;
  assign done        = (state == DONE);
  assign merges_done = (merge_index == leaves - 9'd2);
  assign fill_done   = (state == FILL) && !write_valid && (leaves >= 9'd2);
  assign sort_done   = (rank == leaves);
  assign decide_go   = (leaf_count >= 3'd2) || sort_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      state <= LOAD;
    end else begin
      case (state)
        LOAD: begin
          if (accept && load_index == symbol_total - 9'd1) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (fill_done) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (decide_go) begin
            state <= ADD;
          end
        end
        ADD: begin
          if (merges_done) begin
            state <= DEPTH_READ;
          end else begin
            state <= DECIDE;
          end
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
            state <= next_all ? ASSIGN_WRITE : ASSIGN_COMPARE;
          end
        end
        ASSIGN_COMPARE: begin
          if (probe[0]) begin
            state <= ASSIGN_WRITE;
          end
        end
        ASSIGN_WRITE: begin
          if (assign_all) begin
            state <= DONE;
          end else begin
            state <= next_all ? ASSIGN_WRITE : ASSIGN_COMPARE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_total <= symbols;
      limit        <= max_length;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_index <= '0;
    end else if (accept) begin
      load_index <= load_index + 9'd1;
    end
  end

  // WRITE PORT

  // Counts are registered once so that the input port stays off the 286-way decode. A filler
  // symbol takes the same path with a count of one.
  logic [1:0] zeros_seen;
  logic [8:0] first_zero;
  logic [8:0] second_zero;
  logic       fill_taken;

  assign fill_needed   = (state == FILL) && !write_valid && (leaves < 9'd2);
  assign write_nonzero = write_valid && (write_data != 12'd0);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept || fill_needed;
    end
  end

  logic [8:0] write_next;
  logic [4:0] write_high;     // write_index decoded in three octal digits
  logic [7:0] write_middle;
  logic [7:0] write_low;      // zero unless a write is pending

  assign write_next = fill_needed ? (fill_taken ? second_zero : first_zero) : load_index;

  always_ff @(posedge clk) begin
    write_index  <= write_next;
    write_data   <= fill_needed ? 12'd1 : load_count;
    write_high   <= 5'(5'd1 << write_next[8:6]);
    write_middle <= 8'(8'd1 << write_next[5:3]);
  end

  always_ff @(posedge clk) begin
    if (rst || start || !(accept || fill_needed)) begin
      write_low <= '0;
    end else begin
      write_low <= 8'(8'd1 << write_next[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      leaves     <= '0;
      count_or   <= '0;
      zeros_seen <= '0;
      fill_taken <= 1'b0;
    end else begin
      if (write_nonzero) begin
        leaves   <= leaves + 9'd1;
        count_or <= count_or | write_data;
      end
      if (write_valid && !write_nonzero && zeros_seen != 2'd2) begin
        zeros_seen <= zeros_seen + 2'd1;
      end
      if (fill_needed) begin
        fill_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && !write_nonzero && zeros_seen == 2'd0) begin
      first_zero <= write_index;
    end
    if (write_valid && !write_nonzero && zeros_seen == 2'd1) begin
      second_zero <= write_index;
    end
  end

  // SYMBOL TABLE

  // Every entry is written from one shared bus under its own write enable. The flags take
  // global values because only the written entries load.
  assign table_data   = write_valid    ? write_data
                      : (state == DECIDE || state == ADD) ? {3'd0, rank}
                      : {8'd0, assign_length};
  assign live_data    = !rst && !start && write_nonzero;
  assign pending_data = !rst && !start && extract_fire;

  for (genvar i = 0; i < SYMBOLS_MAX; i++) begin : g_entry
    logic entry_enable;

    assign probe_bit[i]  = |(table_value[i] & probe);
    assign entry_enable  = rst || start
                        || (write_high[i / 64] && write_middle[(i / 8) % 8] && write_low[i % 8])
                        || (extract_fire && first[i])
                        || (assign_write && pending[i] && (assign_all || found[i]));

    logic [11:0] value;
    logic        live_flag;
    logic        pending_flag;

    always_ff @(posedge clk) begin
      if (entry_enable) begin
        value        <= table_data;
        live_flag    <= live_data;
        pending_flag <= pending_data;
      end
    end

    assign table_value[i] = value;
    assign live[i]        = live_flag;
    assign pending[i]     = pending_flag;
  end

  assign length_value = (length_symbol < symbol_total) ? table_value[length_symbol][3:0] : 4'd0;

  // MINIMUM SEARCH

  // The smallest live count is found one bit a cycle from the top bit of any count down. All
  // entries of that count are then ranked lowest symbol first, which is the tie rule. The next
  // search runs while the current group is ranked.
  logic [SYMBOLS_MAX-1:0] pool;
  logic                   search_ready;
  logic                   candidate_more;
  logic                   group_last;
  logic                   handoff;
  logic [11:0]            group_value;

  assign pool     = search_first ? (live & ~candidate) : found;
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
        if (g * GROUP + k < SYMBOLS_MAX) begin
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
        if (g * GROUP + k < SYMBOLS_MAX) begin
          first[g * GROUP + k] = candidate[g * GROUP + k] && !seen;
          seen = seen | candidate[g * GROUP + k];
        end
      end
    end
  end

  assign candidate_any  = group_below[GROUPS-1] | group_any[GROUPS-1];
  assign candidate_more = |(candidate & ~first);
  assign extract_fire   = (state == DECIDE || state == ADD) && candidate_any && (leaf_count != 3'(QUEUE));
  assign group_last     = !candidate_any || (extract_fire && !candidate_more);
  assign handoff        = search_ready && group_last;

  // A search that starts with the last group finds nothing and is dropped when the merge ends.
  always_ff @(posedge clk) begin
    if (rst || start || state == DEPTH_READ) begin
      search_active <= 1'b0;
      search_first  <= 1'b0;
      search_ready  <= 1'b0;
      rank          <= '0;
    end else if (state == DECIDE || state == ADD || fill_done) begin
      if (extract_fire) begin
        rank <= rank + 9'd1;
      end
      if (fill_done || (handoff && !sort_done)) begin
        search_active <= 1'b1;
        search_first  <= 1'b1;
        probe         <= top_probe;
        search_value  <= '0;
      end else if (search_active) begin
        search_first <= 1'b0;
        if (!zero_any) begin
          search_value <= search_value | probe;
        end
        if (probe[0]) begin
          search_active <= 1'b0;
          search_ready  <= 1'b1;
        end else begin
          probe <= probe >> 1;
        end
      end
      if (handoff) begin
        search_ready <= 1'b0;
        group_value  <= search_value;
      end
    end else if (assign_init) begin
      probe <= {3'd0, rank_probe};
    end else if (state == ASSIGN_COMPARE) begin
      probe <= probe >> 1;
    end
  end

  // CANDIDATE FLAGS

  // During the assignment the candidate flag means the rank still equals the threshold so far,
  // and the found flag means the rank is below it.
  logic candidate_clk;
  logic found_clk;

  assign threshold_bit = |(threshold & probe[8:0]);

  moco_clk_gate u_candidate_gate (
    .clk         (clk),
    .enable      (rst || start || extract_fire || handoff || assign_init || state == ASSIGN_COMPARE),
    .test_enable (test_mode),
    .gated_clk   (candidate_clk)
  );

  moco_clk_gate u_found_gate (
    .clk         (clk),
    .enable      (rst || start || search_active || assign_init || state == ASSIGN_COMPARE),
    .test_enable (test_mode),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (rst || start) begin
      candidate <= '0;
    end else if (handoff) begin
      candidate <= found;
    end else if (extract_fire) begin
      candidate <= candidate & ~first;
    end else if (assign_init) begin
      candidate <= '1;
    end else begin
      candidate <= candidate & ~(probe_bit ^ {SYMBOLS_MAX{threshold_bit}});
    end
  end

  always_ff @(posedge found_clk) begin
    if (rst || start || assign_init) begin
      found <= '0;
    end else if (search_active) begin
      found <= pool & ~(zero_any ? probe_bit : '0);
    end else begin
      found <= found | (candidate & ~probe_bit & {SYMBOLS_MAX{threshold_bit}});
    end
  end

  // LEAF QUEUE

  // Ranked counts wait here for the merge, which takes up to two at a time.
  assign leaf_push = extract_fire;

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

  // NODE PAIR READ

  // Nodes at node_head and node_head + 1 come from the even and odd entries, so the pair costs
  // one 72-way multiplexer per bit.
  logic [6:0]  node_even_index;
  logic [6:0]  node_odd_index;
  logic [WEIGHT_BITS-1:0] node_even;
  logic [WEIGHT_BITS-1:0] node_odd;

  assign node_even_index = (node_head == 8'(NODES - 1)) ? 7'd0 : node_head[7:1] + {6'd0, node_head[0]};
  assign node_odd_index  = node_head[7:1];
  assign node_even       = node_weight[{node_even_index, 1'b0}];
  assign node_odd        = node_weight[{node_odd_index, 1'b1}];

  // MERGE DECISION

  // On equal weight the leaf is taken, which keeps the tree as shallow as possible.
  logic       leaf_first_valid;
  logic       leaf_second_valid;
  logic       first_leaf;
  logic       second_leaf;
  logic [1:0] leaves_taken;
  logic [1:0] nodes_taken;
  logic [WEIGHT_BITS-1:0] leaf_first_weight;
  logic [WEIGHT_BITS-1:0] leaf_second_weight;

  assign leaf_first_valid   = (leaf_count != 3'd0);
  assign leaf_second_valid  = (leaf_count >= 3'd2);
  assign leaf_first_weight  = WEIGHT_BITS'(leaf_queue[0]);
  assign leaf_second_weight = WEIGHT_BITS'(leaf_queue[1]);
  assign first_leaf  = leaf_first_valid && (node_live == 8'd0 || leaf_first_weight <= node_first);
  assign second_leaf = first_leaf
                     ? leaf_second_valid && (node_live == 8'd0 || leaf_second_weight <= node_first)
                     : leaf_first_valid && (!node_second_valid || leaf_first_weight <= node_second);
  assign leaves_taken = {1'b0, first_leaf} + {1'b0, second_leaf};
  assign nodes_taken  = 2'd2 - leaves_taken;
  assign leaf_pop     = (state == DECIDE && decide_go) ? leaves_taken : 2'd0;

  logic [WEIGHT_BITS-1:0] node_sum;
  logic [7:0] node_head_advanced;
  logic [7:0] node_head_wrapped;

  // A node of 4096 or more is heavier than every leaf, and once the leaves are gone nodes are
  // taken in queue order without a compare. Its exact weight never decides a merge, so sums
  // saturate at 4096.
  logic [WEIGHT_BITS:0] node_total;

  assign node_total = {1'b0, operand_a} + {1'b0, operand_b};
  assign node_sum   = (node_total[WEIGHT_BITS] || node_total[WEIGHT_BITS-1]) ? WEIGHT_BITS'(4096) : node_total[WEIGHT_BITS-1:0];
  assign node_head_advanced = node_head + {6'd0, nodes_taken};
  assign node_head_wrapped  = (node_head_advanced >= 8'(NODES))
                            ? node_head_advanced - 8'(NODES)
                            : node_head_advanced;

  always_ff @(posedge clk) begin
    if (start) begin
      node_head <= '0;
      node_tail <= '0;
      node_live <= '0;
      node_second_valid <= 1'b0;
    end else if (state == DECIDE && decide_go) begin
      node_head <= node_head_wrapped;
      node_live <= node_live - {6'd0, nodes_taken};
      operand_a <= first_leaf ? leaf_first_weight : node_first;
      operand_b <= second_leaf ? (first_leaf ? leaf_second_weight : leaf_first_weight)
                               : (first_leaf ? node_first : node_second);
    end else if (state == ADD) begin
      node_tail   <= (node_tail == 8'(NODES - 1)) ? 8'd0 : node_tail + 8'd1;
      node_live   <= node_live + 8'd1;
      node_first  <= (node_live == 8'd0) ? node_sum : (node_head[0] ? node_odd : node_even);
      node_second <= (node_live == 8'd1) ? node_sum : (node_head[0] ? node_even : node_odd);
      node_second_valid <= (node_live != 8'd0);
    end
  end

  // NODE QUEUE
  for (genvar j = 0; j < NODES; j++) begin : g_node
    logic [WEIGHT_BITS-1:0] weight;

    always_ff @(posedge clk) begin
      if (state == ADD && node_tail == 8'(j)) begin
        weight <= node_sum;
      end
    end

    assign node_weight[j] = weight;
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
    record_stack <= {record_stack[MERGES_MAX-2:0], leaves_taken};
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
      children_value <= (record_read < 9'(MERGES_MAX)) ? record_stack[record_read] : 2'd0;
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
      if (state == DEPTH_READ) begin
        level_count[d] <= '0;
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

  // ASSIGN

  // Ranks below the running threshold take the current length, longest first. The rank and the
  // threshold are compared one bit a cycle in every entry at once.
  logic [3:0] top_level;
  logic [3:0] lower_level;
  logic [3:0] next_length;
  logic [8:0] next_threshold;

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

  always_comb begin
    rank_probe = 9'd1;
    for (int b = 1; b < 9; b++) begin
      if (9'(leaves - 9'd1) >> b != 9'd0) begin
        rank_probe = 9'(9'd1 << b);
      end
    end
  end

  assign next_length    = (state == LIMIT) ? top_level : lower_level;
  assign next_threshold = ((state == LIMIT) ? 9'd0 : threshold)
                        + level_count[next_length == 4'd0 ? 4'd1 : next_length];
  assign next_all       = (next_threshold == leaves);
  assign assign_write   = (state == ASSIGN_WRITE);
  assign assign_init    = (state == LIMIT && !kraft_over) || (state == ASSIGN_WRITE && !assign_all);

  always_ff @(posedge clk) begin
    if (assign_init) begin
      assign_length <= next_length;
      threshold     <= next_threshold;
      assign_all    <= next_all;
    end
  end

endmodule
