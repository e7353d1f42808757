// GDeflate lane packer for two tiles, releasing words in the decoder's read order.
module moco_packer
  import moco_backend_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              op_valid,
  output logic              op_ready,
  input  logic              op_context,
  input  logic [1:0]        op_kind,
  input  logic [4:0]        op_lane,
  input  logic [47:0]       op_value,
  input  logic [5:0]        op_width,
  input  logic [4:0]        op_used,
  input  logic [4:0]        op_later,
  input  logic              op_last,

  output logic [1:0]        word_valid,
  input  logic [1:0]        word_ready,
  output logic [1:0][31:0]  word_data,
  output logic [1:0]        word_last,
  output logic [1:0][16:0]  word_len,
  output logic [1:0]        word_raw,
  output logic [1:0][7:0]   word_tag
);

  typedef enum logic [2:0] {IDLE, NEED, PREFIX, CHECK, COMMIT, FLUSH} step_t;

  // OPERATION REGISTER
  logic        held;
  logic        held_context;
  logic [1:0]  held_kind;
  logic [4:0]  held_lane;
  logic [47:0] held_value;
  logic [5:0]  held_width;
  logic [4:0]  held_used;
  logic [4:0]  held_later;
  logic        held_last;
  logic        consume;

  // LANE STATE PER TILE
  logic [1:0][31:0][30:0] residual;
  logic [1:0][31:0][4:0]  residual_count;
  logic [1:0][31:0][6:0]  left;            // decoder bits read and not consumed
  logic [1:0][31:0][4:0]  now_bits;        // consumed in this round
  logic [1:0][31:0][4:0]  later_bits;      // consumed in the next round
  logic [1:0][31:0][6:0]  first_slot;
  logic [1:0][31:0][6:0]  second_slot;
  logic [1:0][31:0][1:0]  queued;          // slots read and not yet written

  // REORDER BUFFER PER TILE
  logic [1:0][127:0]       pending;        // read, not yet written
  logic [1:0][127:0]       full;           // written, not yet released
  logic [31:0]             slots [2][128];
  logic [1:0][15:0]        words;          // stream words read so far
  logic [1:0][15:0]        released;
  logic [1:0]              active;
  logic [1:0]              overflow;
  logic [1:0]              ending;
  logic [1:0][16:0]        tile_bytes;
  logic [1:0][7:0]         tag;

  step_t       step;
  logic [31:0] need;
  logic [3:0][3:0] group_total;
  logic [31:0][2:0] group_offset;
  logic [31:0][4:0] offset;
  logic [5:0]  refill_count;
  logic        hit_pending;
  logic        room;
  logic [4:0]  flush_lane;

  // item datapath
  logic        item;
  logic [30:0] item_residual;
  logic [4:0]  item_count;
  logic [78:0] merged;
  logic [6:0]  total;
  logic [1:0]  item_words;

  // word writes, one cycle behind the item
  logic        write_context;
  logic        write_first;
  logic        write_second;
  logic [6:0]  write_first_slot;
  logic [6:0]  write_second_slot;
  logic [31:0] write_first_data;
  logic [31:0] write_second_data;

  // OPERATION INTAKE
  assign op_ready = !held || consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (op_ready) begin
      held <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_ready && op_valid) begin
      held_context <= op_context;
      held_kind    <= op_kind;
      held_lane    <= op_lane;
      held_value   <= op_value;
      held_width   <= op_width;
      held_used    <= op_used;
      held_later   <= op_later;
      held_last    <= op_last;
    end
  end

  always_comb begin
    consume = 1'b0;
    if (held) begin
      case (held_kind)
        OP_ITEM:  consume = 1'b1;
        OP_ROUND: consume = overflow[held_context] || (step == COMMIT && (hit_pending || room));
        OP_START: consume = !active[held_context];
        default:  consume = overflow[held_context] || (step == FLUSH && flush_lane == 5'd31);
      endcase
    end
  end

  // ITEM MERGE
  assign item          = held && held_kind == OP_ITEM && !overflow[held_context];
  assign item_residual = residual[held_context][held_lane];
  assign item_count    = residual_count[held_context][held_lane];
  assign merged        = 79'(item_residual) | (79'(held_value) << item_count);
  assign total         = 7'(item_count) + 7'(held_width);
  assign item_words    = total[6] ? 2'd2 : total[5] ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_first  <= 1'b0;
      write_second <= 1'b0;
    end else if (item) begin
      write_first  <= item_words != 2'd0;
      write_second <= item_words == 2'd2;
    end else if (step == FLUSH) begin
      write_first  <= queued[held_context][flush_lane] != 2'd0;
      write_second <= queued[held_context][flush_lane] == 2'd2;
    end else begin
      write_first  <= 1'b0;
      write_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    write_context     <= held_context;
    write_first_slot  <= first_slot[held_context][item ? held_lane : flush_lane];
    write_second_slot <= second_slot[held_context][item ? held_lane : flush_lane];
    write_first_data  <= item ? merged[31:0] : {1'b0, residual[held_context][flush_lane]};
    write_second_data <= item ? merged[63:32] : 32'd0;
  end

  // ROUND SEQUENCE
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_total[group] = 4'd0;
      for (int index = 0; index < 8; index++) begin
        group_offset[8 * group + index] = 3'(group_total[group]);
        group_total[group]              = group_total[group] + 4'(need[8 * group + index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (held && !overflow[held_context] && held_kind == OP_ROUND) begin
            step <= NEED;
          end else if (held && !overflow[held_context] && held_kind == OP_END) begin
            step       <= FLUSH;
            flush_lane <= 5'd0;
          end
        end
        NEED:   step <= PREFIX;
        PREFIX: step <= CHECK;
        CHECK:  step <= COMMIT;
        COMMIT: step <= (hit_pending || room) ? IDLE : CHECK;
        FLUSH: begin
          flush_lane <= flush_lane + 5'd1;
          if (flush_lane == 5'd31) begin
            step <= IDLE;
          end
        end
        default: step <= IDLE;
      endcase
    end
  end

  // Group offsets are registered in PREFIX and the range is checked in CHECK, so that no cycle
  // carries the whole 32-lane prefix sum and the 128-slot rotate.
  always_ff @(posedge clk) begin
    if (step == PREFIX) begin
      for (int index = 0; index < 32; index++) begin
        case (index / 8)
          0: offset[index] <= 5'(group_offset[index]);
          1: offset[index] <= 5'(group_offset[index]) + 5'(group_total[0]);
          2: offset[index] <= 5'(group_offset[index]) + 5'(group_total[0]) + 5'(group_total[1]);
          default: offset[index] <= 5'(group_offset[index]) + 5'(group_total[0]) + 5'(group_total[1]) + 5'(group_total[2]);
        endcase
      end
      refill_count <= 6'(group_total[0]) + 6'(group_total[1]) + 6'(group_total[2]) + 6'(group_total[3]);
    end
  end

  logic [255:0] pending_twice;
  logic [31:0]  pending_ahead;
  logic [31:0]  range_mask;

  assign pending_twice = {pending[held_context], pending[held_context]};
  assign pending_ahead = pending_twice[{1'b0, words[held_context][6:0]} +: 32];
  assign range_mask    = refill_count[5] ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << refill_count[4:0]);

  always_ff @(posedge clk) begin
    if (step == CHECK) begin
      hit_pending <= (pending_ahead & range_mask) != 32'd0;
      room        <= words[held_context] + 16'(refill_count) - released[held_context] <= 16'd128;
    end
  end

  // LANE STATE UPDATE
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (held && held_kind == OP_START && !active[held_context]) begin
        residual[held_context][lane]       <= 31'd0;
        residual_count[held_context][lane] <= 5'd0;
        left[held_context][lane]           <= 7'd32;
        now_bits[held_context][lane]       <= 5'd0;
        later_bits[held_context][lane]     <= 5'd0;
        first_slot[held_context][lane]     <= 7'(lane);
        queued[held_context][lane]         <= 2'd1;
      end else if (step == NEED) begin
        left[held_context][lane]       <= left[held_context][lane] - 7'(now_bits[held_context][lane]);
        now_bits[held_context][lane]   <= later_bits[held_context][lane];
        later_bits[held_context][lane] <= 5'd0;
        need[lane]                     <= !held_last && left[held_context][lane] - 7'(now_bits[held_context][lane]) <= 7'd32;
      end else if (step == COMMIT && !hit_pending && room && need[lane]) begin
        left[held_context][lane]   <= left[held_context][lane] + 7'd32;
        queued[held_context][lane] <= queued[held_context][lane] + 2'd1;
        if (queued[held_context][lane] == 2'd0) begin
          first_slot[held_context][lane] <= words[held_context][6:0] + 7'(offset[lane]);
        end else begin
          second_slot[held_context][lane] <= words[held_context][6:0] + 7'(offset[lane]);
        end
      end else if (item && held_lane == 5'(lane)) begin
        now_bits[held_context][lane]   <= held_used;
        later_bits[held_context][lane] <= held_later;
        case (item_words)
          2'd0: residual[held_context][lane] <= merged[30:0];
          2'd1: residual[held_context][lane] <= merged[62:32];
          default: residual[held_context][lane] <= 31'(merged[78:64]);
        endcase
        residual_count[held_context][lane] <= 5'(total - 7'(32 * item_words));
        queued[held_context][lane]         <= queued[held_context][lane] - item_words;
        if (item_words == 2'd1) begin
          first_slot[held_context][lane] <= second_slot[held_context][lane];
        end
      end else if (step == FLUSH && flush_lane == 5'(lane)) begin
        residual_count[held_context][lane] <= 5'd0;
        queued[held_context][lane]         <= 2'd0;
      end
    end
  end

  // TILE STATE
  logic [1:0] release_word;
  logic [1:0] release_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 2'b00;
      overflow <= 2'b00;
      ending   <= 2'b00;
    end else begin
      if (held && held_kind == OP_START && !active[held_context]) begin
        active[held_context]   <= 1'b1;
        overflow[held_context] <= 1'b0;
        ending[held_context]   <= 1'b0;
      end
      if (step == COMMIT && hit_pending) begin
        overflow[held_context] <= 1'b1;
      end
      if (held && held_kind == OP_END && consume) begin
        ending[held_context] <= 1'b1;
      end
      for (int tile = 0; tile < 2; tile++) begin
        if (release_end[tile]) begin
          active[tile] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held && held_kind == OP_START && !active[held_context]) begin
      words[held_context] <= 16'd32;
      tag[held_context]   <= held_value[7:0];
    end else if (step == COMMIT && !hit_pending && room) begin
      words[held_context] <= words[held_context] + 16'(refill_count);
    end
    if (held && held_kind == OP_END) begin
      tile_bytes[held_context] <= held_value[16:0];
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      for (int slot = 0; slot < 128; slot++) begin
        if (rst) begin
          pending[tile][slot] <= 1'b0;
          full[tile][slot]    <= 1'b0;
        end else if (held && held_kind == OP_START && !active[held_context] && held_context == 1'(tile)) begin
          pending[tile][slot] <= slot < 32;
          full[tile][slot]    <= 1'b0;
        end else begin
          if (write_context == 1'(tile) && ((write_first && write_first_slot == 7'(slot)) || (write_second && write_second_slot == 7'(slot)))) begin
            pending[tile][slot] <= 1'b0;
            full[tile][slot]    <= 1'b1;
          end else if (step == COMMIT && !hit_pending && room && held_context == 1'(tile)
                       && 7'(7'(slot) - words[tile][6:0]) < 7'(refill_count)) begin
            pending[tile][slot] <= 1'b1;
          end
          if (release_word[tile] && released[tile][6:0] == 7'(slot)) begin
            full[tile][slot] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      slots[write_context][write_first_slot] <= write_first_data;
    end
    if (write_second) begin
      slots[write_context][write_second_slot] <= write_second_data;
    end
  end

  // RELEASE
  always_comb begin
    for (int tile = 0; tile < 2; tile++) begin
      release_word[tile] = active[tile] && (!word_valid[tile] || word_ready[tile]) && full[tile][released[tile][6:0]]
                           && (released[tile] + 16'd1 != words[tile] || ending[tile]);
      release_end[tile]  = active[tile] && (!word_valid[tile] || word_ready[tile]) && ending[tile]
                           && (overflow[tile] ? !full[tile][released[tile][6:0]] : released[tile] + 16'd1 == words[tile] && full[tile][released[tile][6:0]]);
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (rst) begin
        word_valid[tile] <= 1'b0;
        released[tile]   <= 16'd0;
      end else begin
        if (held && held_kind == OP_START && !active[held_context] && held_context == 1'(tile)) begin
          released[tile] <= 16'd0;
        end else if (release_word[tile]) begin
          released[tile] <= released[tile] + 16'd1;
        end
        if (release_word[tile] || release_end[tile]) begin
          word_valid[tile] <= 1'b1;
        end else if (word_ready[tile]) begin
          word_valid[tile] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (release_word[tile] || release_end[tile]) begin
        word_data[tile] <= (overflow[tile] && release_end[tile]) ? 32'd0 : slots[tile][released[tile][6:0]];
        word_last[tile] <= release_end[tile];
        word_tag[tile]  <= tag[tile];
        if (overflow[tile]) begin
          word_len[tile] <= {released[tile][14:0], 2'b00} + 17'd4;
          word_raw[tile] <= 1'b1;
        end else begin
          word_len[tile] <= {words[tile][14:0], 2'b00};
          word_raw[tile] <= {words[tile][14:0], 2'b00} >= tile_bytes[tile];
        end
      end
    end
  end

endmodule
