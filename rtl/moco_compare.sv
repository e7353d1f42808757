// Leading equal bytes of the lookahead and the window, limited to the bytes the compare may count.
module moco_compare
  import moco_pkg::COMPARE_BYTES;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         start,       // with the read_go of both sides
  input  logic [4:0]                   limit,
  input  logic [4:0]                   tag,
  input  logic [8*COMPARE_BYTES-1:0]   lookahead_bytes,
  input  logic [8*COMPARE_BYTES-1:0]   window_bytes,
  output logic [1:0]                   result_valid,  // one bit a walk unit, by tag bit 4
  output logic [4:0]                   result_tag,
  output logic [4:0]                   result_count
);

  logic [2:0]               valid_pipe;
  logic [4:0]               limit_pipe [3];
  logic [4:0]               tag_pipe [3];
  logic [COMPARE_BYTES-1:0] equal;
  logic [4:0]               count;

  // DELAY TO THE DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], start};
    end
    limit_pipe[0] <= limit;
    limit_pipe[1] <= limit_pipe[0];
    limit_pipe[2] <= limit_pipe[1];
    tag_pipe[0]   <= tag;
    tag_pipe[1]   <= tag_pipe[0];
    tag_pipe[2]   <= tag_pipe[1];
  end

  // MASKED COMPARE
  always_comb begin
    for (int i = 0; i < COMPARE_BYTES; i++) begin
      equal[i] = (lookahead_bytes[8*i +: 8] == window_bytes[8*i +: 8]) && (5'(i) < limit_pipe[2]);
    end
  end

  always_comb begin
    count = 5'(COMPARE_BYTES);
    for (int i = COMPARE_BYTES - 1; i >= 0; i--) begin
      if (!equal[i]) begin
        count = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= {valid_pipe[2] && tag_pipe[2][4], valid_pipe[2] && !tag_pipe[2][4]};
    end
    result_count <= count;
    result_tag   <= tag_pipe[2];
  end

endmodule
