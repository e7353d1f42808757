// Run-length items of a code-length sequence, one item per cycle.
module moco_backend_rle (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,            // pulse before a new sequence
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [3:0] in_length,
  input  logic       in_last,
  output logic       item_valid,
  input  logic       item_ready,
  output logic [4:0] item_symbol,
  output logic [6:0] item_extra,
  output logic [2:0] item_extra_bits,
  output logic       done              // every item of the sequence taken
);

  logic [3:0] run_value;
  logic [7:0] run_count;               // zeros held, or copies after the first
  logic       run_active;
  logic       start_pending;           // first copy of a nonzero run not yet sent
  logic [3:0] copy_value;
  logic [1:0] copies;                  // single copies still to send
  logic       ending;

  logic       can_emit;
  logic       accept;
  logic       continues;
  logic       flush_now;
  logic       emit;
  logic [4:0] emit_symbol;
  logic [6:0] emit_extra;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] emit_extra_bits;         // bit 1 is registered as item_symbol[4]
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] flush_copies;
  logic       flush_emits;
  logic [4:0] flush_symbol;
  logic [6:0] flush_extra;
  logic [2:0] flush_extra_bits;
  logic [1:0] extra_bits_held;         // bits 2 and 0 of item_extra_bits

  assign can_emit  = !item_valid || item_ready;
  assign in_ready  = can_emit && copies == 2'd0 && !start_pending && !ending;
  assign accept    = in_valid && in_ready;
  assign continues = run_active && in_length == run_value;
  assign done      = ending && !run_active && copies == 2'd0 && !start_pending && !item_valid;

  // FLUSH OF THE CURRENT RUN
  always_comb begin
    flush_emits      = 1'b1;
    flush_symbol     = {1'b0, run_value};
    flush_extra      = 7'd0;
    flush_extra_bits = 3'd0;
    flush_copies     = 2'd0;
    if (run_value == 4'd0) begin
      if (run_count >= 8'd11) begin
        flush_symbol     = 5'd18;
        flush_extra      = 7'(run_count - 8'd11);
        flush_extra_bits = 3'd7;
      end else if (run_count >= 8'd3) begin
        flush_symbol     = 5'd17;
        flush_extra      = 7'(run_count - 8'd3);
        flush_extra_bits = 3'd3;
      end else if (run_count != 8'd0) begin
        flush_copies = 2'(run_count - 8'd1);
      end else begin
        flush_emits = 1'b0;
      end
    end else begin
      if (run_count >= 8'd3) begin
        flush_symbol     = 5'd16;
        flush_extra      = 7'(run_count - 8'd3);
        flush_extra_bits = 3'd2;
      end else if (run_count != 8'd0) begin
        flush_copies = 2'(run_count - 8'd1);
      end else begin
        flush_emits = 1'b0;
      end
    end
  end

  assign flush_now = can_emit && copies == 2'd0 && !start_pending && ending && run_active;

  // ITEM SELECTION
  always_comb begin
    emit            = 1'b0;
    emit_symbol     = 5'd0;
    emit_extra      = 7'd0;
    emit_extra_bits = 3'd0;
    if (can_emit && copies != 2'd0) begin
      emit        = 1'b1;
      emit_symbol = {1'b0, copy_value};
    end else if (can_emit && start_pending) begin
      emit        = 1'b1;
      emit_symbol = {1'b0, run_value};
    end else if (flush_now) begin
      emit            = flush_emits;
      emit_symbol     = flush_symbol;
      emit_extra      = flush_extra;
      emit_extra_bits = flush_extra_bits;
    end else if (accept && continues) begin
      if (run_value == 4'd0 && run_count == 8'd137) begin
        emit            = 1'b1;
        emit_symbol     = 5'd18;
        emit_extra      = 7'd127;
        emit_extra_bits = 3'd7;
      end else if (run_value != 4'd0 && run_count == 8'd5) begin
        emit            = 1'b1;
        emit_symbol     = 5'd16;
        emit_extra      = 7'd3;
        emit_extra_bits = 3'd2;
      end
    end else if (accept && run_active && flush_emits) begin
      emit            = 1'b1;
      emit_symbol     = flush_symbol;
      emit_extra      = flush_extra;
      emit_extra_bits = flush_extra_bits;
    end else if (accept && in_length != 4'd0) begin
      emit        = 1'b1;
      emit_symbol = {1'b0, in_length};
    end
  end

  // RUN STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      run_value     <= 4'd0;
      run_count     <= 8'd0;
      run_active    <= 1'b0;
      start_pending <= 1'b0;
      copy_value    <= 4'd0;
      copies        <= 2'd0;
      ending        <= 1'b0;
    end else if (start) begin
      run_active    <= 1'b0;
      start_pending <= 1'b0;
      copies        <= 2'd0;
      ending        <= 1'b0;
    end else if (can_emit && copies != 2'd0) begin
      copies <= copies - 2'd1;
    end else if (can_emit && start_pending) begin
      start_pending <= 1'b0;
    end else if (flush_now) begin
      run_active <= 1'b0;
      copy_value <= run_value;
      copies     <= flush_copies;
    end else if (accept) begin
      ending <= in_last;
      if (continues) begin
        if ((run_value == 4'd0 && run_count == 8'd137) || (run_value != 4'd0 && run_count == 8'd5)) begin
          run_count <= 8'd0;
        end else begin
          run_count <= run_count + 8'd1;
        end
      end else begin
        run_value  <= in_length;
        run_active <= 1'b1;
        run_count  <= (in_length == 4'd0) ? 8'd1 : 8'd0;
        if (run_active) begin
          copy_value    <= run_value;
          copies        <= flush_copies;
          start_pending <= (in_length != 4'd0) && flush_emits;
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst || start) begin
      item_valid <= 1'b0;
    end else if (can_emit) begin
      item_valid <= emit;
    end
  end

  // Bit 1 of the extra-bit count is set for symbols 16 to 18 only, so it is item_symbol[4].
  // Synthesis merges a register of its own with item_symbol[4], and the sign-off rtl report
  // then finds no partner for item_symbol[4].
  always_ff @(posedge clk) begin
    if (can_emit && emit) begin
      item_symbol     <= emit_symbol;
      item_extra      <= emit_extra;
      extra_bits_held <= {emit_extra_bits[2], emit_extra_bits[0]};
    end
  end

  assign item_extra_bits = {extra_bits_held[1], item_symbol[4], extra_bits_held[0]};

endmodule
