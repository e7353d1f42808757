// Output beats of two tiles, four stream words a beat.
module moco_out_stage (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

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

  // One clock gate for each word of a beat and one for the beat's fields. The first word of a
  // beat clears the words after it.
  for (genvar tile = 0; tile < 2; tile++) begin : g_beat
    logic        take;
    logic        fields_clk;
    logic        last;
    logic [16:0] length;
    logic        raw;
    logic [7:0]  tag;

    assign take = word_valid[tile] && word_ready[tile];

    for (genvar position = 0; position < 4; position++) begin : g_word
      logic        word_clk;
      logic [31:0] data;

      moco_clk_gate u_gate (
        .clk         (clk),
        .enable      (take && (beat_words[tile] == 3'(position) || beat_words[tile] == 3'd0)),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= (beat_words[tile] == 3'(position)) ? word_data[tile] : 32'd0;
      end

      assign beat[tile][position] = data;
    end

    moco_clk_gate u_fields_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (test_mode),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      last   <= word_last[tile];
      length <= word_len[tile];
      raw    <= word_raw[tile];
      tag    <= word_tag[tile];
    end

    assign beat_last[tile] = last;
    assign beat_len[tile]  = length;
    assign beat_raw[tile]  = raw;
    assign beat_tag[tile]  = tag;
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

  logic load_clk;

  moco_clk_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    out_data  <= beat[pick];
    out_tag   <= beat_tag[pick];
    out_len   <= beat_last[pick] ? beat_len[pick] : 17'd0;
    out_tile  <= pick;
    out_words <= beat_words[pick];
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
