// Output beats of two tiles, four stream words a beat.
module moco_out_stage (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       word_valid,
  output logic [1:0]       word_ready,
  input  logic [1:0][31:0] word_data,
  input  logic [1:0]       word_last,
  input  logic [1:0][16:0] word_len,
  input  logic [1:0]       word_raw,
  input  logic [1:0][7:0]  word_tag,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [127:0]     out_data,
  output logic             out_last,
  output logic [7:0]       out_tag,
  output logic [16:0]      out_len,
  output logic             out_raw,

  output logic [1:0]       ev_tile_done,
  output logic [1:0]       ev_raw_tile,
  output logic [1:0]       ev_out_valid,
  output logic [4:0]       ev_out_bytes
);

  logic [1:0][3:0][31:0] beat;
  logic [1:0][2:0]       beat_words;
  logic [1:0]            beat_full;
  logic [1:0]            beat_last;
  logic [1:0][16:0]      beat_len;
  logic [1:0]            beat_raw;
  logic [1:0][7:0]       beat_tag;
  logic                  favor;           // tile served on a tie
  logic                  load;
  logic                  pick;
  logic                  out_tile;
  logic [2:0]            out_words;

  // BEAT ASSEMBLY
  assign word_ready = ~beat_full;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (rst) begin
        beat_words[tile] <= 3'd0;
        beat_full[tile]  <= 1'b0;
      end else if (load && pick == 1'(tile)) begin
        beat_words[tile] <= 3'd0;
        beat_full[tile]  <= 1'b0;
      end else if (word_valid[tile] && word_ready[tile]) begin
        beat_words[tile] <= beat_words[tile] + 3'd1;
        beat_full[tile]  <= word_last[tile] || beat_words[tile] == 3'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (word_valid[tile] && word_ready[tile]) begin
        for (int position = 0; position < 4; position++) begin
          if (beat_words[tile] == 3'(position)) begin
            beat[tile][position] <= word_data[tile];
          end else if (beat_words[tile] == 3'd0) begin
            beat[tile][position] <= 32'd0;
          end
        end
        beat_last[tile] <= word_last[tile];
        beat_len[tile]  <= word_len[tile];
        beat_raw[tile]  <= word_raw[tile];
        beat_tag[tile]  <= word_tag[tile];
      end
    end
  end

  // ARBITRATION
  assign pick = (beat_full == 2'b11) ? favor : beat_full[1];
  assign load = (beat_full != 2'b00) && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_raw   <= 1'b0;
      favor     <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_last  <= beat_last[pick];
      out_raw   <= beat_last[pick] && beat_raw[pick];
      favor     <= !pick;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data  <= beat[pick];
      out_tag   <= beat_tag[pick];
      out_len   <= beat_last[pick] ? beat_len[pick] : 17'd0;
      out_tile  <= pick;
      out_words <= beat_words[pick];
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_out_valid <= 2'b00;
      ev_tile_done <= 2'b00;
      ev_raw_tile  <= 2'b00;
    end else begin
      ev_out_valid <= {out_valid && out_ready && out_tile, out_valid && out_ready && !out_tile};
      ev_tile_done <= {out_valid && out_ready && out_last && out_tile, out_valid && out_ready && out_last && !out_tile};
      ev_raw_tile  <= {out_valid && out_ready && out_raw && out_tile, out_valid && out_ready && out_raw && !out_tile};
    end
  end

  always_ff @(posedge clk) begin
    ev_out_bytes <= {out_words, 2'b00};
  end

endmodule
