// Canonical Huffman codes, bit-reversed for the lanes, from a length histogram.
module moco_backend_canon (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [15:1][8:0] level_count,   // codes of each length, held until ready
  output logic             ready,         // next codes set up
  input  logic             length_valid,
  input  logic [3:0]       length,
  output logic             code_valid,    // the cycle after length_valid
  output logic [14:0]      code,          // first code bit in bit 0
  output logic [3:0]       code_length
);

  logic [15:1][14:0] next_code;
  logic [15:0]       running;
  logic [3:0]        step;
  logic              busy;
  logic [14:0]       plain;
  logic [14:0]       mirrored;

  // NEXT CODE PER LENGTH
  // One length per cycle keeps the adder short; the 15 steps hide under the header.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      ready <= 1'b0;
      step  <= 4'd1;
    end else if (start) begin
      busy  <= 1'b1;
      ready <= 1'b0;
      step  <= 4'd1;
    end else if (busy) begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        busy  <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      running <= 16'd0;
    end else if (busy) begin
      next_code[step] <= 15'(running);
      running         <= (running + 16'(level_count[step])) << 1;
    end else if (length_valid && length != 4'd0) begin
      next_code[length] <= next_code[length] + 15'd1;
    end
  end

  // BIT REVERSAL
  assign plain = (length == 4'd0) ? 15'd0 : next_code[length];

  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      mirrored[bit_index] = plain[14 - bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= length_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (length_valid) begin
      code        <= mirrored >> (4'd15 - length);
      code_length <= length;
    end
  end

endmodule
