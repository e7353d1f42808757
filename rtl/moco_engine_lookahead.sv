// Lookahead of a match engine: 18 rows of 16 tile bytes in flip-flops with one read port.
module moco_engine_lookahead
  import moco_pkg::COMPARE_BYTES;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         tile_start,

  // ROW WRITE
  input  logic                         write_go,
  input  logic [127:0]                 write_data,
  output logic                         room,        // a row is free
  output logic [12:0]                  arrive_row,  // rows written in this tile

  // RELEASE
  input  logic [12:0]                  release_row,

  // READ, bytes valid three cycles after read_go
  input  logic                         read_go,
  input  logic [8:0]                   read_position,
  input  logic                         read_visit,     // read at visit_position instead
  input  logic [8:0]                   visit_position,
  output logic [8*COMPARE_BYTES-1:0]   read_bytes
);

  localparam int ROWS = 18;

  logic [127:0] rows [ROWS];
  logic [4:0]   arrive_slot;
  logic [12:0]  base_row;
  logic [4:0]   base_slot;
  logic [4:0]   read_slot;
  logic [4:0]   visit_slot;
  logic [4:0]   slot;
  logic [3:0]   wrap_index;         // even row after an odd read slot
  logic [3:0]   even_index;
  logic [3:0]   odd_index;
  logic [3:0]   even_index_q;
  logic [3:0]   odd_index_q;
  logic         odd_first_q;
  logic [3:0]   offset_q;
  logic [127:0] even_row_q;
  logic [127:0] odd_row_q;
  logic         odd_first_r;
  logic [3:0]   offset_r;
  logic [255:0] pair;

  // WRITE AND RELEASE
  assign room = (arrive_row - base_row) < 13'(ROWS);

  always_ff @(posedge clk) begin
    if (write_go) begin
      rows[tile_start ? 5'd0 : arrive_slot] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_row  <= '0;
      arrive_slot <= '0;
      base_row    <= '0;
      base_slot   <= '0;
    end else if (tile_start) begin
      arrive_row  <= 13'(write_go);
      arrive_slot <= 5'(write_go);
      base_row    <= '0;
      base_slot   <= '0;
    end else begin
      if (write_go) begin
        arrive_row  <= arrive_row + 13'd1;
        arrive_slot <= (arrive_slot == 5'(ROWS - 1)) ? 5'd0 : arrive_slot + 5'd1;
      end
      if (release_row > base_row) begin
        base_row  <= base_row + 13'd1;
        base_slot <= (base_slot == 5'(ROWS - 1)) ? 5'd0 : base_slot + 5'd1;
      end
    end
  end

  // READ SLOT
  // The visit position has its own slot calculation, so that a first compare can pick it late in the cycle.
  function automatic logic [4:0] slot_of(input logic [4:0] row, input logic [4:0] base, input logic [4:0] base_at);
    logic [4:0] relative;
    logic [5:0] sum;
    relative = row - base;
    sum      = {1'b0, base_at} + {1'b0, relative};
    return (sum >= 6'(ROWS)) ? 5'(sum - 6'(ROWS)) : sum[4:0];
  endfunction

  // A read lies at most 17 rows past the base, so five bits of the row difference are enough.
  assign read_slot  = slot_of(read_position[8:4], base_row[4:0], base_slot);
  assign visit_slot = slot_of(visit_position[8:4], base_row[4:0], base_slot);
  assign slot       = read_visit ? visit_slot : read_slot;
  assign wrap_index = (slot == 5'(ROWS - 1)) ? 4'd0 : slot[4:1] + 4'd1;
  assign even_index = slot[0] ? wrap_index : slot[4:1];
  assign odd_index  = slot[4:1];

  always_ff @(posedge clk) begin
    if (read_go) begin
      even_index_q <= even_index;
      odd_index_q  <= odd_index;
      odd_first_q  <= slot[0];
      offset_q     <= read_visit ? visit_position[3:0] : read_position[3:0];
    end
  end

  // ROW PAIR
  always_ff @(posedge clk) begin
    even_row_q  <= rows[{even_index_q, 1'b0}];
    odd_row_q   <= rows[{odd_index_q, 1'b1}];
    odd_first_r <= odd_first_q;
    offset_r    <= offset_q;
  end

  // ROTATE
  assign pair = odd_first_r ? {even_row_q, odd_row_q} : {odd_row_q, even_row_q};

  always_ff @(posedge clk) begin
    read_bytes <= pair[8*offset_r +: 8*COMPARE_BYTES];
  end

endmodule
