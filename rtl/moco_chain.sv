// Chain memory of a match engine: links written in pairs, read with a forward from the open pair.
module moco_chain (
  input  logic        clk,
  input  logic        rst,
  input  logic        tile_start,

  // LINK WRITE
  input  logic        link_valid,
  input  logic [11:0] link_position,
  input  logic [15:0] link_value,

  // LINK READ, answered in the cycle after the request is taken
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [11:0] read_position,
  input  logic [3:0]  read_tag,
  input  logic        read_forward,   // read_position lies in the open pair, compared by the requester
  output logic        pair_open,
  output logic [10:0] pair_word,
  output logic        rsp_valid,
  output logic [3:0]  rsp_tag,
  output logic [15:0] rsp_link
);

  localparam logic [15:0] EMPTY = 16'hFFFF;

  logic [15:0] pair_lane [2];
  logic        flush;
  logic        read_go;
  logic        sram_ce;
  logic        sram_we;
  logic [10:0] sram_addr;
  logic [38:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] rdata;              // upper link bits are always zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        forward_q;
  logic [15:0] forward_link_q;
  logic        lane_q;
  logic        read_q;
  logic [3:0]  tag_q;

  // OPEN PAIR
  assign flush = link_valid && pair_open && (pair_word != link_position[11:1]);

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      pair_open <= 1'b0;
    end else if (link_valid) begin
      pair_open <= 1'b1;
    end
    if (link_valid) begin
      pair_word <= link_position[11:1];
      if (!pair_open || flush) begin
        pair_lane[link_position[0]]  <= link_value;
        pair_lane[!link_position[0]] <= EMPTY;
      end else begin
        pair_lane[link_position[0]] <= link_value;
      end
    end
  end

  // SRAM INPUTS
  // The port is driven from the request in its own cycle.
  assign read_ready = !flush;
  assign read_go    = read_valid && read_ready;
  assign sram_ce    = flush || read_go;
  assign sram_we    = flush;
  assign sram_addr  = flush ? pair_word : read_position[11:1];
  assign sram_wdata = {1'b0, 3'b000, pair_lane[1], 3'b000, pair_lane[0]};

  moco_sram_2048x39 u_chain (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata)
  );

  // READ ANSWER
  // The link is taken from the SRAM output in the cycle after the read, with no register behind it,
  // so every consumer of rsp_link must keep its logic short.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_go;
    end
    forward_q      <= read_forward;
    forward_link_q <= pair_lane[read_position[0]];
    lane_q         <= read_position[0];
    tag_q          <= read_tag;
  end

  assign rsp_valid = read_q;
  assign rsp_tag   = tag_q;
  assign rsp_link  = forward_q ? forward_link_q : (lane_q ? rdata[34:19] : rdata[15:0]);

endmodule
