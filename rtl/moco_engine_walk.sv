// Candidate walk of one position with overlapped link reads and compares.
module moco_engine_walk
  import moco_pkg::COMPARE_BYTES;
#(
  parameter bit UNIT = 1'b0
)
(
  input  logic        clk,
  input  logic        rst,

  // START, at the visit when direct and at the position after it otherwise
  input  logic        visit_valid,
  input  logic [16:0] visit_position,
  input  logic [15:0] visit_candidate,
  input  logic [8:0]  visit_limit,       // min(258, bytes left)
  input  logic        early_valid,
  input  logic [16:0] early_position,
  input  logic [15:0] early_candidate,
  input  logic [8:0]  early_limit,
  output logic        start_ready,
  input  logic [2:0]  candidates,
  input  logic [8:0]  nice,

  // SELECTION RULE
  input  logic        direct,            // the walk is at the visit position
  input  logic        select,            // the rule below is known
  input  logic        select_pending,    // select the first candidate longer than select_threshold
  input  logic [8:0]  select_threshold,
  input  logic        abort,

  // CHAIN
  output logic        chain_valid,
  input  logic        chain_ready,
  output logic [11:0] chain_position,
  output logic [3:0]  chain_tag,
  input  logic        chain_rsp_valid,
  input  logic [3:0]  chain_rsp_tag,
  input  logic [15:0] chain_rsp_link,

  // COMPARE
  output logic        op_valid,
  input  logic        op_free,           // window and lookahead free for a compare this cycle
  output logic        op_held,
  output logic        op_first,          // first compare of a candidate, read at the walk position
  output logic [11:0] op_window,         // candidate byte in the window
  output logic [8:0]  op_lookahead,      // position byte in the lookahead
  output logic [4:0]  op_limit,
  output logic [4:0]  op_tag,
  input  logic        result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  result_tag,        // bit 4 is decoded into result_valid
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  result_count,

  // RESULT
  output logic        done_valid,
  input  logic        done_ready,
  output logic [8:0]  done_length,
  output logic [12:0] done_distance,
  output logic        idle
);

  localparam int MAX_DISTANCE = 3808;
  localparam int SLOTS = 4;

  // WALK STATE
  logic        active;
  logic        done;
  logic [1:0]  generation;          // tags link reads and compares, so late answers of a finished walk are dropped
  logic [16:0] position;
  logic [8:0]  limit;
  logic [2:0]  retire;              // next candidate to select from
  logic [3:0]  end_index;           // candidates in the walk, lowered at the first invalid one
  logic [8:0]  best_length;
  logic [12:0] best_distance;

  // CANDIDATE SLOTS, candidate i in slot i mod 4
  logic [SLOTS-1:0] want;           // a compare is due
  logic [SLOTS-1:0] finished;       // length final
  logic [11:0]      candidate [SLOTS];  // window byte of the candidate
  logic [8:0]       length [SLOTS];
  logic [8:0]       remaining [SLOTS];
  logic [4:0]       chunk [SLOTS];

  // HELD COMPARE
  logic        op_go;
  logic        held;                // formed but not yet issued
  logic [11:0] held_window;
  logic [8:0]  held_lookahead;
  logic [4:0]  held_limit;
  logic [4:0]  held_tag;

  // LINK READ
  logic        link_want;
  logic        link_wait;
  logic [2:0]  link_index;          // candidate that the awaited link gives
  logic [11:0] link_position;

  // START CHECK
  // The ports and registers take the chosen start. Whatever may issue a compare or a link read in
  // the start cycle uses the port of its own start, so the choice stays out of those cones.
  logic        start_valid;
  logic [16:0] start_position;
  logic [15:0] start_candidate;
  logic [8:0]  start_limit;
  logic        start;
  logic        visit_go;
  logic        early_go;
  logic [16:0] visit_distance;
  logic        visit_exists;
  logic [4:0]  visit_span;
  logic [4:0]  visit_chunk;
  logic [16:0] early_distance;
  logic        early_exists;
  logic [4:0]  early_span;
  logic [4:0]  early_chunk;
  logic [16:0] start_distance;
  logic        start_in_window;
  logic [4:0]  start_chunk;
  logic [4:0]  first_chunk;
  logic        first_exists;

  assign start_valid      = direct ? visit_valid : early_valid;
  assign start_position   = direct ? visit_position : early_position;
  assign start_candidate  = direct ? visit_candidate : early_candidate;
  assign start_limit      = direct ? visit_limit : early_limit;

  assign start           = start_valid && start_ready;
  assign visit_go        = direct && visit_valid && start_ready;
  assign early_go        = !direct && early_valid && start_ready;
  assign visit_distance  = visit_position - {1'b0, visit_candidate};
  assign visit_exists    = (visit_distance != 17'd0) && (visit_distance <= 17'(MAX_DISTANCE)) && (candidates != 3'd0);
  assign early_distance  = early_position - {1'b0, early_candidate};
  assign early_exists    = (early_distance != 17'd0) && (early_distance <= 17'(MAX_DISTANCE)) && (candidates != 3'd0);
  assign start_distance  = start_position - {1'b0, start_candidate};
  assign start_in_window = (start_distance != 17'd0) && (start_distance <= 17'(MAX_DISTANCE));
  assign first_exists    = start_in_window && (candidates != 3'd0);

  // LINK CHECK
  logic        link_answer;
  logic [16:0] window_low;          // lowest position that a link may reach
  logic        link_in_window;
  logic [1:0]  link_slot;

  assign link_answer     = chain_rsp_valid && (chain_rsp_tag == {1'b0, UNIT, generation}) && link_wait && active && !done;
  // The link comes from the chain SRAM output late in the cycle, so it meets only comparators whose
  // other side is formed from the walk position.
  assign window_low      = (position > 17'(MAX_DISTANCE)) ? position - 17'(MAX_DISTANCE) : 17'd0;
  assign link_in_window  = ({1'b0, chain_rsp_link} < position) && ({1'b0, chain_rsp_link} >= window_low);
  assign link_slot       = link_index[1:0];

  // COMPARE ANSWER
  logic        answer;
  logic [1:0]  answer_slot;
  logic [8:0]  answer_length;
  logic        answer_more;

  assign answer        = result_valid && (result_tag[3:2] == generation) && active && !done;
  assign answer_slot   = result_tag[1:0];
  assign answer_length = length[answer_slot] + {4'b0, result_count};
  assign answer_more   = (result_count == chunk[answer_slot]) && (answer_length < limit);

  // ISSUE SELECT
  logic        load;
  logic [1:0]  load_slot;
  logic [11:0] load_window;
  logic [4:0]  load_span;
  logic [4:0]  load_chunk;
  logic        link_load;
  logic [4:0]  link_span;
  logic [4:0]  link_chunk;

  always_comb begin
    load_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (want[s]) begin
        load_slot = 2'(s);
      end
    end
  end

  assign load       = (|want) && (!held || op_free) && !done;
  assign link_load  = link_answer && link_in_window && !(|want) && (!held || op_free);
  assign link_span  = ((5'd16 - {2'b0, chain_rsp_link[2:0]}) < 5'(COMPARE_BYTES)) ? 5'd16 - {2'b0, chain_rsp_link[2:0]} : 5'(COMPARE_BYTES);
  assign link_chunk = ({4'b0, link_span} < limit) ? link_span : limit[4:0];
  assign load_window = candidate[load_slot] + {3'b0, length[load_slot]};
  assign load_span  = ((5'd16 - {2'b0, load_window[2:0]}) < 5'(COMPARE_BYTES)) ? 5'd16 - {2'b0, load_window[2:0]} : 5'(COMPARE_BYTES);
  assign load_chunk = ({4'b0, load_span} < remaining[load_slot]) ? load_span : remaining[load_slot][4:0];

  assign start_chunk = ((5'd16 - {2'b0, start_candidate[2:0]}) < 5'(COMPARE_BYTES)) ? 5'd16 - {2'b0, start_candidate[2:0]} : 5'(COMPARE_BYTES);
  assign first_chunk = ({4'b0, start_chunk} < start_limit) ? start_chunk : start_limit[4:0];
  assign visit_span  = ((5'd16 - {2'b0, visit_candidate[2:0]}) < 5'(COMPARE_BYTES)) ? 5'd16 - {2'b0, visit_candidate[2:0]} : 5'(COMPARE_BYTES);
  assign visit_chunk = ({4'b0, visit_span} < visit_limit) ? visit_span : visit_limit[4:0];
  assign early_span  = ((5'd16 - {2'b0, early_candidate[2:0]}) < 5'(COMPARE_BYTES)) ? 5'd16 - {2'b0, early_candidate[2:0]} : 5'(COMPARE_BYTES);
  assign early_chunk = ({4'b0, early_span} < early_limit) ? early_span : early_limit[4:0];

  // COMPARE ISSUE
  // A first compare goes to the port in the cycle it is formed when nothing is held, and is held otherwise.
  // It reads the lookahead at the walk position, which the engine takes from the visit or from the
  // second lookup's position by the unit that wins the port, because the unit's own register is
  // loaded only at the start.
  assign op_valid     = held || (visit_go && visit_exists) || (early_go && early_exists) || link_load;
  assign op_first     = !held;
  assign op_held      = held;
  assign op_go        = op_valid && op_free;
  assign op_window    = held ? held_window : (visit_go ? visit_candidate[11:0] : (early_go ? early_candidate[11:0] : chain_rsp_link[11:0]));
  assign op_lookahead = held_lookahead;
  assign op_limit     = held ? held_limit : (visit_go ? visit_chunk : (early_go ? early_chunk : link_chunk));
  assign op_tag       = held ? held_tag : ((visit_go || early_go) ? {UNIT, generation + 2'd1, 2'd0} : {UNIT, generation, link_slot});

  // SELECTION
  logic [1:0]  retire_slot;
  logic        retire_now;
  logic [8:0]  retire_length;
  logic        retire_go;
  logic        take;
  logic        stop;

  // A candidate that finishes in the selection order is selected from in the cycle of its last count.
  assign retire_slot   = retire[1:0];
  assign retire_now    = answer && !answer_more && (answer_slot == retire_slot);
  assign retire_length = retire_now ? answer_length : length[retire_slot];
  assign retire_go     = select && active && !done && (finished[retire_slot] || retire_now) && ({1'b0, retire} < end_index);

  always_comb begin
    if (select_pending) begin
      take = retire_length > select_threshold;
      stop = take;
    end else begin
      take = retire_length > best_length;
      stop = retire_length >= nice;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      active     <= 1'b0;
      done       <= 1'b0;
      held       <= 1'b0;
      link_want  <= 1'b0;
      link_wait  <= 1'b0;
      want       <= '0;
      finished   <= '0;
      if (rst) begin
        generation <= '0;
      end
    end else if (start) begin
      active     <= 1'b1;
      done       <= !first_exists;
      generation <= generation + 2'd1;
      held       <= first_exists && !op_free;
      link_want  <= (candidates > 3'd1) && !chain_ready;
      link_wait  <= (candidates > 3'd1) && chain_ready;
      want       <= '0;
      finished   <= '0;
    end else begin
      if (done && done_ready) begin
        active <= 1'b0;
        done   <= 1'b0;
      end else if (retire_go && (stop || ({1'b0, retire} + 4'd1 >= end_index))) begin
        done <= 1'b1;
      end else if (active && ({1'b0, retire} >= end_index)) begin
        done <= 1'b1;
      end

      if (done) begin
        held <= 1'b0;
      end else if (load || (link_load && (held || !op_free))) begin
        held <= 1'b1;
      end else if (op_go) begin
        held <= 1'b0;
      end

      if (chain_valid && chain_ready) begin
        link_want <= 1'b0;
        link_wait <= 1'b1;
      end
      if (link_answer) begin
        link_wait <= 1'b0;
        link_want <= link_in_window && (link_index + 3'd1 < candidates);
      end
      if (done) begin
        link_want <= 1'b0;
      end

      if (load) begin
        want[load_slot] <= 1'b0;
      end
      if (link_answer && link_in_window) begin
        want[link_slot]     <= !link_load;
        finished[link_slot] <= 1'b0;
      end
      if (answer) begin
        want[answer_slot]     <= answer_more;
        finished[answer_slot] <= !answer_more && !(retire_now && select);
      end
      if (retire_go) begin
        finished[retire_slot] <= 1'b0;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      position          <= start_position;
      limit             <= start_limit;
      retire            <= 3'd0;
      end_index         <= first_exists ? {1'b0, candidates} : 4'd0;
      best_length       <= 9'd2;
      best_distance     <= 13'd0;
      link_index        <= 3'd1;
      link_position     <= start_candidate[11:0];
      candidate[0]      <= start_candidate[11:0];
      length[0]         <= 9'd0;
      remaining[0]      <= start_limit;
      chunk[0]          <= first_chunk;
      held_window       <= start_candidate[11:0];
      held_lookahead    <= start_position[8:0];
      held_limit        <= first_chunk;
      held_tag          <= {UNIT, generation + 2'd1, 2'd0};
    end else begin
      if (load) begin
        held_window        <= load_window;
        held_lookahead     <= position[8:0] + length[load_slot];
        held_limit         <= load_chunk;
        held_tag           <= {UNIT, generation, load_slot};
        chunk[load_slot]   <= load_chunk;
      end else if (link_load) begin
        held_window        <= chain_rsp_link[11:0];
        held_lookahead     <= position[8:0];
        held_limit         <= link_chunk;
        held_tag           <= {UNIT, generation, link_slot};
      end else if (op_go) begin
        held_lookahead     <= position[8:0];
      end

      if (link_answer) begin
        if (link_in_window) begin
          candidate[link_slot]      <= chain_rsp_link[11:0];
          length[link_slot]         <= 9'd0;
          remaining[link_slot]      <= limit;
          chunk[link_slot]          <= link_chunk;
          link_index                <= link_index + 3'd1;
          link_position             <= chain_rsp_link[11:0];
        end else begin
          end_index <= {1'b0, link_index};
        end
      end

      if (answer) begin
        length[answer_slot]         <= answer_length;
        remaining[answer_slot]      <= remaining[answer_slot] - {4'b0, result_count};
      end

      if (retire_go) begin
        retire <= retire + 3'd1;
        if (take) begin
          best_length   <= retire_length;
          best_distance <= {1'b0, position[11:0] - candidate[retire_slot]};
        end
      end
    end
  end

  // LINK REQUEST
  // A slot is reused only after its earlier candidate is selected from, which matters for limits above four.
  // The first link is read as the walk starts, before the first candidate is checked, and is dropped if unused.
  always_comb begin
    if (visit_go) begin
      chain_valid    = candidates > 3'd1;
      chain_position = visit_candidate[11:0];
    end else if (early_go) begin
      chain_valid    = candidates > 3'd1;
      chain_position = early_candidate[11:0];
    end else begin
      chain_valid    = link_want && !done && ({1'b0, link_index} < {1'b0, retire} + 4'd4);
      chain_position = link_position;
    end
  end

  assign chain_tag      = {1'b0, UNIT, (visit_go || early_go) ? generation + 2'd1 : generation};

  // OUTPUTS
  assign start_ready   = !active;
  assign done_valid    = done && active;
  assign done_length   = best_length;
  assign done_distance = best_distance;
  assign idle          = !active;

endmodule
