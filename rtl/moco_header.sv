// Dynamic block header items in their lanes and rounds.
module moco_header (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              final_block,
  input  logic [4:0]        hlit,
  input  logic [4:0]        hdist,
  input  logic [3:0]        hclen,
  input  logic [285:0][3:0] literal_lengths,
  input  logic [29:0][3:0]  distance_lengths,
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

  // RUN-LENGTH ITEMS
  assign run_end    = 9'd257 + 9'(hlit) + 9'(hdist);
  assign run_valid  = phase == RUN_ITEMS && run_index <= run_end;
  assign run_length = (run_index <= 9'd256 + 9'(hlit)) ? literal_lengths[run_index]
                                                       : distance_lengths[5'(run_index - 9'd257 - 9'(hlit))];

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
            op_value <= 48'(item_lengths[ORDER[lane]]);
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
