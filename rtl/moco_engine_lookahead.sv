// Lookahead of a match engine: 18 rows of 16 tile bytes in flip-flops with one read port.
module moco_engine_lookahead
  import moco_pkg::COMPARE_BYTES;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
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
  output logic [8*COMPARE_BYTES-1:0]   read_bytes,
  output logic [31:0]                  read_head       // first four bytes, two cycles after read_go
);

  localparam int ROWS       = 18;
  localparam int LANES      = COMPARE_BYTES;       // bytes of a read word, 8 or 16
  localparam int WORDS      = ROWS * 16 / LANES;
  localparam int SHIFT_BITS = $clog2(LANES);
  localparam int WORD_BITS  = $clog2(WORDS);

  logic [127:0] rows [ROWS];
  logic [4:0]   arrive_slot;
  logic [12:0]  base_row;
  logic [4:0]   base_slot;
  logic [4:0]   read_slot;
  logic [4:0]   visit_slot;
  logic [4:0]   slot;
  logic [3:0]   offset;
  logic [8:0]   ring_byte;
  logic [WORD_BITS-1:0]  word_q;
  logic [SHIFT_BITS-1:0] shift_q;
  logic [WORDS-1:0]      word_hot;
  logic [WORDS-1:0]      lane_hot [LANES];
  logic [7:0]            lane_q [LANES];
  logic [SHIFT_BITS-1:0] shift_r;

  // WRITE AND RELEASE
  // The ring carries on across tiles, so a row is always written at arrive_slot.
  assign room = (arrive_row - base_row) < 13'(ROWS);

  // Each row has its own clock gate in place of 128 hold multiplexers.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic         row_clk;
    logic [127:0] row;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (write_go && arrive_slot == 5'(r)),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= write_data;
    end

    assign rows[r] = row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_row  <= '0;
      arrive_slot <= '0;
      base_row    <= '0;
      base_slot   <= '0;
    end else begin
      if (write_go) begin
        arrive_slot <= (arrive_slot == 5'(ROWS - 1)) ? 5'd0 : arrive_slot + 5'd1;
      end
      if (tile_start) begin
        arrive_row <= 13'd1;
        base_row   <= '0;
        base_slot  <= arrive_slot;
      end else begin
        if (write_go) begin
          arrive_row <= arrive_row + 13'd1;
        end
        if (release_row > base_row) begin
          base_row  <= base_row + 13'd1;
          base_slot <= (base_slot == 5'(ROWS - 1)) ? 5'd0 : base_slot + 5'd1;
        end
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
  assign offset     = read_visit ? visit_position[3:0] : read_position[3:0];

  assign ring_byte  = {slot, offset};

  always_ff @(posedge clk) begin
    if (read_go) begin
      word_q  <= WORD_BITS'(ring_byte >> SHIFT_BITS);
      shift_q <= ring_byte[SHIFT_BITS-1:0];
    end
  end

  // BYTE LANES
  // Lane j holds byte j of every word. Lanes at or above the shift read the first word and the
  // others the next one, so each lane is a single select of one byte.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_hot[w] = word_q == WORD_BITS'(w);
    end
    for (int j = 0; j < LANES; j++) begin
      lane_hot[j] = (SHIFT_BITS'(j) >= shift_q) ? word_hot : {word_hot[WORDS-2:0], word_hot[WORDS-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [7:0] gathered;
      gathered = '0;
      for (int w = 0; w < WORDS; w++) begin
        gathered = gathered | (rows[w * LANES / 16][8 * ((w * LANES) % 16 + j) +: 8] & {8{lane_hot[j][w]}});
      end
      lane_q[j] <= gathered;
    end
    shift_r <= shift_q;
  end

  // ROTATE
  // The hashes take their bytes from the lanes a cycle before the rotated word is registered.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_head[8 * k +: 8] = lane_q[SHIFT_BITS'(shift_r + SHIFT_BITS'(k))];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPARE_BYTES; k++) begin
      read_bytes[8 * k +: 8] <= lane_q[SHIFT_BITS'(shift_r + SHIFT_BITS'(k))];
    end
  end

endmodule
