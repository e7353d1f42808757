// Dynamic block header items in their lanes and rounds.
module moco_header (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              final_block,
  input  logic [4:0]        hlit,
  input  logic [4:0]        hdist,
  input  logic [3:0]        hclen,
  input  logic [29:0][3:0]  length_lengths,     // literal/length symbols 256 to 285
  input  logic [29:0][3:0]  distance_lengths,
  input  logic [7:0]        table_words,
  output logic              table_ren,
  output logic [6:0]        table_raddr,
  input  logic [7:0]        table_lengths,      // length fields of the word read
  input  logic [18:0][3:0]  item_lengths,
  input  logic [18:0][6:0]  item_codes,
  input  logic              items_ready,
  output logic              done,

  output logic              op_valid,
  input  logic              op_ready,
  output logic [1:0]        op_kind,
  output logic [4:0]        op_lane,
  output logic [47:0]       op_value,
  output logic [5:0]        op_width,
  output logic [4:0]        op_used
);

  import moco_backend_pkg::*;

  typedef enum logic [2:0] {IDLE, HEAD, HEAD_ROUND, ORDER_ITEMS, ORDER_ROUND, RUN_ITEMS, RUN_ROUND, FINISH} phase_t;

  localparam logic [18:0][4:0] ORDER = {
    5'd15, 5'd1, 5'd14, 5'd2, 5'd13, 5'd3, 5'd12, 5'd4, 5'd11, 5'd5,
    5'd10, 5'd6, 5'd9, 5'd7, 5'd8, 5'd0, 5'd18, 5'd17, 5'd16
  };

  phase_t     phase;
  logic       advance;
  logic [4:0] lane;
  logic [8:0] run_index;
  logic [8:0] run_end;
  logic       run_valid;
  logic       run_ready;
  logic [3:0] run_length;
  logic       item_valid;
  logic       item_ready;
  logic [4:0] item_symbol;
  logic [6:0] item_extra;
  logic [2:0] item_extra_bits;
  logic       runs_done;
  logic [3:0] code_length;
  logic [13:0] item_bits;
  logic [3:0] item_width;

  assign advance = !op_valid || op_ready;

  // CODE-LENGTH ORDER
  // The lengths are permuted by wiring and then selected by lane. A lookup of ORDER by lane
  // becomes a ROM in synthesis, which takes the lane flip-flops into its read port and leaves
  // unnamed flip-flops that the comparison with the RTL cannot pair.
  logic [18:0][3:0] ordered_lengths;

  always_comb begin
    for (int position = 0; position < 19; position++) begin
      ordered_lengths[position] = item_lengths[ORDER[position]];
    end
  end

  // LITERAL LENGTHS FROM THE CODE TABLE
  // Lengths of literals 0 to 255 are read back from the code table words that the table load
  // has already written, two per word. The word after the current one is requested as its
  // odd symbol is taken, so the read latency costs no cycle while the table stays ahead.
  logic       word_valid;
  logic [6:0] word_index;
  logic [7:0] word_held;
  logic       returned;
  logic [6:0] returned_index;
  logic [6:0] current_index;
  logic [7:0] current_word;
  logic       literal_ready;
  logic       fetch;
  logic [6:0] fetch_index;

  assign current_index = returned ? returned_index : word_index;
  assign current_word  = returned ? table_lengths : word_held;
  assign literal_ready = (returned || word_valid) && current_index == run_index[7:1];

  always_comb begin
    fetch       = 1'b0;
    fetch_index = run_index[7:1];
    if (phase == RUN_ITEMS && !run_index[8]) begin
      if (!literal_ready) begin
        fetch = 8'(run_index[7:1]) < table_words;
      end else if (run_index[0] && run_index[7:1] != 7'd127 && run_valid && run_ready) begin
        fetch_index = run_index[7:1] + 7'd1;
        fetch       = 8'(fetch_index) < table_words;
      end
    end
  end

  assign table_ren   = fetch;
  assign table_raddr = fetch_index;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      returned   <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      returned <= fetch;
      if (returned) begin
        word_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    returned_index <= fetch_index;
    if (returned) begin
      word_index <= returned_index;
      word_held  <= current_word;
    end
  end

  // RUN-LENGTH ITEMS
  assign run_end    = 9'd257 + 9'(hlit) + 9'(hdist);
  assign run_valid  = phase == RUN_ITEMS && run_index <= run_end && (run_index[8] || literal_ready);

  always_comb begin
    if (!run_index[8]) begin
      run_length = run_index[0] ? current_word[7:4] : current_word[3:0];
    end else if (run_index <= 9'd256 + 9'(hlit)) begin
      run_length = length_lengths[5'(run_index - 9'd256)];
    end else begin
      run_length = distance_lengths[5'(run_index - 9'd257 - 9'(hlit))];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_index <= 9'd0;
    end else if (run_valid && run_ready) begin
      run_index <= run_index + 9'd1;
    end
  end

  moco_backend_rle u_runs (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .in_valid        (run_valid),
    .in_ready        (run_ready),
    .in_length       (run_length),
    .in_last         (run_index == run_end),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_symbol     (item_symbol),
    .item_extra      (item_extra),
    .item_extra_bits (item_extra_bits),
    .done            (runs_done)
  );

  assign code_length = item_lengths[item_symbol];
  assign item_bits   = 14'(item_codes[item_symbol]) | (14'(item_extra) << code_length);
  assign item_width  = code_length + 4'(item_extra_bits);
  assign item_ready  = phase == RUN_ITEMS && items_ready && advance;

  // SEQUENCER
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
            phase <= HEAD;
            done  <= 1'b0;
          end
        end
        HEAD: begin
          if (advance) begin
            op_valid <= 1'b1;
            op_kind  <= OP_ITEM;
            op_lane  <= 5'd0;
            op_value <= 48'({hclen, hdist, hlit, 2'b10, final_block});
            op_width <= 6'd17;
            op_used  <= 5'd17;
            phase    <= HEAD_ROUND;
          end
        end
        HEAD_ROUND, ORDER_ROUND, RUN_ROUND: begin
          if (advance) begin
            op_valid <= 1'b1;
            op_kind  <= OP_ROUND;
            lane     <= 5'd0;
            case (phase)
              HEAD_ROUND:  phase <= ORDER_ITEMS;
              ORDER_ROUND: phase <= RUN_ITEMS;
              default:     phase <= runs_done ? FINISH : RUN_ITEMS;
            endcase
          end
        end
        ORDER_ITEMS: begin
          if (advance) begin
            op_valid <= 1'b1;
            op_kind  <= OP_ITEM;
            op_lane  <= lane;
            op_value <= 48'(ordered_lengths[lane]);
            op_width <= 6'd3;
            op_used  <= 5'd3;
            lane     <= lane + 5'd1;
            if (lane == 5'(hclen) + 5'd3) begin
              phase <= ORDER_ROUND;
            end
          end
        end
        RUN_ITEMS: begin
          if (item_valid && item_ready) begin
            op_valid <= 1'b1;
            op_kind  <= OP_ITEM;
            op_lane  <= lane;
            op_value <= 48'(item_bits);
            op_width <= 6'(item_width);
            op_used  <= 5'(item_width);
            lane     <= lane + 5'd1;
            if (lane == 5'd31) begin
              phase <= RUN_ROUND;
            end
          end else if (runs_done) begin
            phase <= (lane == 5'd0) ? FINISH : RUN_ROUND;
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
