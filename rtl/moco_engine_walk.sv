// Candidate walk of one position: validity, chain following, chunked compares and selection.
module moco_engine_walk
  import moco_pkg::COMPARE_BYTES;
(
  input  logic        clk,
  input  logic        rst,

  // START
  input  logic        start_valid,
  output logic        start_ready,
  input  logic [16:0] start_position,
  input  logic [15:0] start_candidate,
  input  logic [8:0]  start_limit,       // min(258, bytes left)
  input  logic        start_pending,     // select the first candidate longer than start_threshold
  input  logic [8:0]  start_threshold,
  input  logic [2:0]  candidates,
  input  logic [8:0]  nice,

  // CHAIN
  output logic        chain_valid,
  input  logic        chain_ready,
  output logic [11:0] chain_position,
  input  logic        chain_rsp_valid,
  input  logic [15:0] chain_rsp_link,

  // COMPARE
  output logic        op_valid,
  input  logic        op_go,
  output logic [11:0] op_window,         // candidate byte in the window
  output logic [8:0]  op_lookahead,      // position byte in the lookahead
  output logic [4:0]  op_limit,
  input  logic        result_valid,
  input  logic [4:0]  result_count,

  // RESULT
  output logic        done_valid,
  input  logic        done_ready,
  output logic [8:0]  done_length,
  output logic [12:0] done_distance
);

  localparam int MAX_DISTANCE = 3808;

  typedef enum logic [2:0] {
    IDLE, CHECK, ISSUE, WAIT, NEXT, DONE
  } state_t;

  state_t      state;
  logic [16:0] position;
  logic [15:0] candidate;
  logic [8:0]  limit;
  logic        pending;
  logic [8:0]  threshold;
  logic [2:0]  index;
  logic [16:0] distance;
  logic        in_window;
  logic        last_candidate;
  logic [8:0]  length;
  logic [8:0]  length_sum;
  logic [16:0] window_byte;
  logic [16:0] lookahead_byte;
  logic [4:0]  chunk;
  logic [8:0]  remaining;
  logic [4:0]  chunk_limit;
  logic [4:0]  chunk_limit_q;
  logic        link_wanted;
  logic        link_busy;
  logic        link_ready;
  logic [15:0] link_q;
  logic [8:0]  best_length;
  logic [12:0] best_distance;
  logic        take;
  logic        stop;

  // CANDIDATE CHECK
  assign distance       = position - {1'b0, candidate};
  assign in_window      = (distance != 17'd0) && (distance <= 17'(MAX_DISTANCE));
  assign last_candidate = (3'(index + 3'd1) >= candidates);

  // CHUNK
  assign chunk       = ((5'd16 - {2'b0, window_byte[2:0]}) < 5'(COMPARE_BYTES)) ? 5'd16 - {2'b0, window_byte[2:0]} : 5'(COMPARE_BYTES);
  assign remaining   = limit - length;
  assign chunk_limit = ({4'b0, chunk} < remaining) ? chunk : remaining[4:0];
  assign length_sum  = length + {4'b0, result_count};

  // SELECTION
  always_comb begin
    if (pending) begin
      take = length_sum > threshold;
      stop = take;
    end else begin
      take = length_sum > best_length;
      stop = length_sum >= nice;
    end
  end

  // CHAIN REQUEST
  assign chain_valid    = link_wanted;
  assign chain_position = candidate[11:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      link_wanted <= 1'b0;
      link_busy   <= 1'b0;
      link_ready  <= 1'b0;
    end else begin
      if (chain_valid && chain_ready) begin
        link_wanted <= 1'b0;
      end
      if (chain_rsp_valid) begin
        link_busy  <= 1'b0;
        link_ready <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_valid) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (!in_window || index >= candidates) begin
            state <= DONE;
          end else begin
            state <= ISSUE;
            if (!last_candidate) begin
              link_wanted <= 1'b1;
              link_busy   <= 1'b1;
              link_ready  <= 1'b0;
            end
          end
        end

        ISSUE: begin
          if (op_go) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (result_valid) begin
            if (result_count == chunk_limit_q && length_sum < limit) begin
              state <= ISSUE;
            end else if (stop || last_candidate) begin
              state <= DONE;
            end else begin
              state <= NEXT;
            end
          end
        end

        NEXT: begin
          if (link_ready) begin
            state <= CHECK;
          end
        end

        DONE: begin
          if (done_ready && !link_busy) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (chain_rsp_valid) begin
      link_q <= chain_rsp_link;
    end

    case (state)
      IDLE: begin
        position      <= start_position;
        candidate     <= start_candidate;
        limit         <= start_limit;
        pending       <= start_pending;
        threshold     <= start_threshold;
        index         <= 3'd0;
        best_length   <= 9'd0;
        best_distance <= 13'd0;
      end

      CHECK: begin
        length         <= 9'd0;
        window_byte    <= {1'b0, candidate};
        lookahead_byte <= position;
      end

      ISSUE: begin
        chunk_limit_q <= chunk_limit;
      end

      WAIT: begin
        if (result_valid) begin
          length         <= length_sum;
          window_byte    <= window_byte + {12'b0, chunk_limit_q};
          lookahead_byte <= lookahead_byte + {12'b0, chunk_limit_q};
          if (!(result_count == chunk_limit_q && length_sum < limit)) begin
            index <= index + 3'd1;
            if (take) begin
              best_length   <= length_sum;
              best_distance <= distance[12:0];
            end
          end
        end
      end

      NEXT: begin
        candidate <= link_q;
      end

      default: ;
    endcase
  end

  // OUTPUTS
  assign start_ready   = state == IDLE;
  assign op_valid      = state == ISSUE;
  assign op_window     = window_byte[11:0];
  assign op_lookahead  = lookahead_byte[8:0];
  assign op_limit      = chunk_limit;

  assign done_valid    = (state == DONE) && !link_busy;
  assign done_length   = (pending || best_length >= 9'd3) ? best_length : 9'd0;
  assign done_distance = best_distance;

endmodule
