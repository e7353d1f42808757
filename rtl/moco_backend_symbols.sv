// Token reads, code lookup and lane assignment of a block's symbol rounds.
module moco_backend_symbols (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              start,
  input  logic              half,
  input  logic [10:0]       tokens,
  input  logic              final_block,
  output logic              done,

  output logic              tok_req_valid,
  input  logic              tok_req_ready,
  output logic [10:0]       tok_req_addr,
  input  logic              tok_rsp_valid,
  input  logic [38:0]       tok_rsp_data,
  output logic              tok_release,

  output logic              table_ren,
  output logic [6:0]        table_raddr,
  input  logic [37:0]       table_rdata,
  input  logic [29:0][18:0] length_codes,
  input  logic [29:0][18:0] distance_codes,

  output logic              op_valid,
  input  logic              op_ready,
  output logic [1:0]        op_kind,
  output logic [4:0]        op_lane,
  output logic [47:0]       op_value,
  output logic [5:0]        op_width,
  output logic [4:0]        op_used,
  output logic [4:0]        op_later,
  output logic              op_last
);

  import moco_backend_pkg::*;

  typedef enum logic [2:0] {IDLE, RUN, EOB_ROUND, DIST_ROUND, FINISH} phase_t;

  phase_t      phase;

  // token requests and response queue
  logic [10:0] issued;
  logic [10:0] received;
  logic [10:0] popped;
  logic [2:0]  credits;
  logic [3:0][38:0] queue;
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_level;
  logic        issue;
  logic        pop;
  logic        eob_pending;
  logic        take_eob;

  // first stage: token and literal code
  logic        first_valid;
  logic [38:6] first_token;
  logic        first_eob;
  logic        first_fresh;
  logic [18:0] held_entry;
  logic        first_advance;
  logic [18:0] literal_entry;
  logic [18:0] litlen_entry;
  logic [18:0] distance_entry;
  logic [8:0]  litlen_symbol;
  logic [4:0]  distance_symbol;
  logic [4:0]  length_code;
  logic [2:0]  length_extra_bits;
  logic [3:0]  distance_extra_bits;

  // second stage: symbol bits
  logic        second_valid;
  logic        second_match;
  logic        second_eob;
  logic [19:0] litlen_bits;
  logic [4:0]  litlen_width;
  logic [27:0] distance_bits;
  logic [4:0]  distance_width;
  logic        second_advance;

  // lane assignment
  logic [31:0] carrying;                 // lanes with a distance this round
  logic [31:0] taken;                    // lanes with a length this round
  logic [5:0]  cursor;
  logic [31:0] open_lanes;
  logic [4:0]  lane;
  logic        advance;

  assign advance = !op_valid || op_ready;

  // TOKEN REQUESTS
  assign tok_req_valid = phase == RUN && issued != tokens && credits != 3'd4;
  assign tok_req_addr  = {half, issued[9:0]};
  assign issue         = tok_req_valid && tok_req_ready;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      issued      <= 11'd0;
      received    <= 11'd0;
      popped      <= 11'd0;
      credits     <= 3'd0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_level <= 3'd0;
      tok_release <= 1'b0;
      eob_pending <= 1'b1;
    end else begin
      issued      <= issued + 11'(issue);
      credits     <= credits + 3'(issue) - 3'(pop);
      queue_level <= queue_level + 3'(tok_rsp_valid) - 3'(pop);
      tok_release <= tok_rsp_valid && received + 11'd1 == tokens;
      if (tok_rsp_valid) begin
        queue_write <= queue_write + 2'd1;
        received    <= received + 11'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
        popped     <= popped + 11'd1;
      end
      if (take_eob) begin
        eob_pending <= 1'b0;
      end
    end
  end

  // RESPONSE QUEUE ENTRIES
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic        entry_clk;
    logic [38:0] token;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (!(rst || start) && tok_rsp_valid && queue_write == 2'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      token <= tok_rsp_data;
    end

    assign queue[entry] = token;
  end

  // FIRST STAGE
  assign first_advance = !first_valid || !second_valid || second_advance;
  assign pop           = phase == RUN && first_advance && queue_level != 3'd0;
  assign take_eob      = phase == RUN && first_advance && queue_level == 3'd0 && popped == tokens && eob_pending;
  assign table_ren     = pop;
  assign table_raddr   = queue[queue_read][36:30];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      first_valid <= 1'b0;
      first_fresh <= 1'b0;
    end else begin
      if (first_advance) begin
        first_valid <= pop || take_eob;
        first_fresh <= pop;
      end else begin
        first_fresh <= 1'b0;
      end
      if (first_fresh && !first_advance) begin
        held_entry <= literal_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      first_token <= queue[queue_read][38:6];
      first_eob   <= 1'b0;
    end else if (take_eob) begin
      first_token <= {1'b0, 9'd256, 23'd0};
      first_eob   <= 1'b1;
    end
  end

  assign litlen_symbol   = first_token[37:29];
  assign distance_symbol = first_token[23:19];
  assign length_code     = 5'(litlen_symbol - 9'd256);
  assign literal_entry   = first_fresh ? (litlen_symbol[0] ? table_rdata[37:19] : table_rdata[18:0]) : held_entry;
  assign litlen_entry    = litlen_symbol[8] ? length_codes[length_code] : literal_entry;
  assign distance_entry  = distance_codes[distance_symbol];

  always_comb begin
    if (!litlen_symbol[8] || length_code < 5'd9 || length_code == 5'd29) begin
      length_extra_bits = 3'd0;
    end else begin
      length_extra_bits = 3'((length_code - 5'd5) >> 2);
    end
    if (distance_symbol < 5'd4) begin
      distance_extra_bits = 4'd0;
    end else begin
      distance_extra_bits = 4'((distance_symbol - 5'd2) >> 1);
    end
  end

  // SECOND STAGE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      second_valid <= 1'b0;
    end else if (!second_valid || second_advance) begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && (!second_valid || second_advance)) begin
      second_match   <= first_token[38];
      second_eob     <= first_eob;
      litlen_bits    <= 20'(litlen_entry[14:0]) | (20'(first_token[28:24]) << litlen_entry[18:15]);
      litlen_width   <= 5'(litlen_entry[18:15]) + 5'(length_extra_bits);
      distance_bits  <= 28'(distance_entry[14:0]) | (28'(first_token[18:6]) << distance_entry[18:15]);
      distance_width <= 5'(distance_entry[18:15]) + 5'(distance_extra_bits);
    end
  end

  // LANE ASSIGNMENT
  assign open_lanes = ~carrying & (cursor[5] ? 32'd0 : (32'hFFFF_FFFF << cursor[4:0]));

  always_comb begin
    lane = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (open_lanes[index]) begin
        lane = 5'(index);
      end
    end
  end

  assign second_advance = phase == RUN && advance && open_lanes != 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase    <= IDLE;
      op_valid <= 1'b0;
      done     <= 1'b0;
    end else begin
      if (op_ready) begin
        op_valid <= 1'b0;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase    <= RUN;
            done     <= 1'b0;
            carrying <= 32'd0;
            taken    <= 32'd0;
            cursor   <= 6'd0;
          end
        end
        RUN: begin
          if (advance && second_valid) begin
            op_valid <= 1'b1;
            op_last  <= 1'b0;
            if (open_lanes == 32'd0) begin
              op_kind  <= OP_ROUND;
              carrying <= taken;
              taken    <= 32'd0;
              cursor   <= 6'd0;
            end else begin
              op_kind  <= OP_ITEM;
              op_lane  <= lane;
              op_value <= 48'(litlen_bits) | (second_match ? (48'(distance_bits) << litlen_width) : 48'd0);
              op_width <= 6'(litlen_width) + (second_match ? 6'(distance_width) : 6'd0);
              op_used  <= litlen_width;
              op_later <= second_match ? distance_width : 5'd0;
              cursor   <= 6'(lane) + 6'd1;
              if (second_match) begin
                taken[lane] <= 1'b1;
              end
              if (second_eob) begin
                phase <= EOB_ROUND;
              end
            end
          end
        end
        EOB_ROUND, DIST_ROUND: begin
          if (advance) begin
            op_valid <= 1'b1;
            op_kind  <= OP_ROUND;
            op_last  <= final_block && (phase == DIST_ROUND || taken == 32'd0);
            taken    <= 32'd0;
            phase    <= (phase == EOB_ROUND && taken != 32'd0) ? DIST_ROUND : FINISH;
          end
        end
        FINISH: begin
          if (advance) begin
            phase <= IDLE;
            done  <= 1'b1;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

endmodule
