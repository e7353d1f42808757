// Head-table lookup of a match engine: hash, read, first candidate and write-back.
module moco_head (
  input  logic        clk,
  input  logic        rst,
  input  logic        tile_start,

  // TILE STATE
  input  logic        last_known,
  input  logic [16:0] tile_bytes,
  input  logic [16:0] arrived_bytes,

  // REQUESTS
  input  logic        req_valid,
  output logic        req_pop,
  input  logic [16:0] req_position,
  input  logic        req_peek,       // write back only when committed

  // LOOKAHEAD PORT
  output logic        la_valid,
  input  logic        la_go,
  input  logic [23:0] la_bytes,

  // RESULT
  output logic        res_valid,
  input  logic        res_ready,
  output logic [16:0] res_position,
  output logic [15:0] res_candidate,
  output logic [7:0]  res_literal,

  // PEEK DECISION
  input  logic        decide_valid,
  input  logic        decide_commit,
  output logic        decide_taken,

  // CHAIN LINK
  output logic        link_valid,
  output logic [11:0] link_position,
  output logic [15:0] link_value,

  // BYTES STILL NEEDED
  output logic        idle,
  output logic        hold_valid,
  output logic [16:0] hold_position
);

  localparam logic [15:0] EMPTY = 16'hFFFF;

  typedef enum logic [2:0] {
    IDLE, READ, DATA, RESULT, DECIDE, WRITE
  } state_t;

  // FRONT, lookahead read and hash of the next lookup
  logic [2:0]   front;             // lookahead read in flight, one bit a cycle
  logic [16:0]  front_position;
  logic         front_peek;
  logic         hashed;            // hashed lookup waiting for the table
  logic [16:0]  hashed_position;
  logic         hashed_peek;
  logic [7:0]   hashed_addr;
  logic [1:0]   hashed_lane;
  logic         hashed_hashable;
  logic [7:0]   hashed_literal;
  logic         take;

  // TABLE
  state_t       state;
  logic [16:0]  position_q;
  logic         peek_q;
  logic [9:0]   bucket;
  logic         hashable;
  logic         hashable_q;
  logic [7:0]   addr_q;
  logic [1:0]   lane_q;
  logic [7:0]   literal_q;
  logic [255:0] word_valid;        // cleared at tile start
  logic         word_valid_q;
  logic         sram_ce;
  logic         sram_we;
  logic [63:0]  rdata;
  logic [63:0]  old_word;
  logic [63:0]  new_word;
  logic [63:0]  write_word_q;
  logic [15:0]  candidate_q;

  // REQUEST
  // The next lookup reads the lookahead while the table serves the previous one, and waits as hashed until the table is free.
  assign la_valid = (front == 3'b000) && !hashed && req_valid && (last_known || arrived_bytes >= req_position + 17'd3);
  assign req_pop  = la_go;

  // HASH
  moco_hash u_hash (
    .byte0  (la_bytes[7:0]),
    .byte1  (la_bytes[15:8]),
    .byte2  (la_bytes[23:16]),
    .bucket (bucket)
  );

  assign hashable = !last_known || ({1'b0, front_position} + 18'd3 <= {1'b0, tile_bytes});

  always_ff @(posedge clk) begin
    if (rst) begin
      front  <= '0;
      hashed <= 1'b0;
    end else begin
      front <= {front[1:0], la_go};
      if (front[2]) begin
        hashed <= 1'b1;
      end else if (take) begin
        hashed <= 1'b0;
      end
    end
    if (la_go) begin
      front_position <= req_position;
      front_peek     <= req_peek;
    end
    if (front[2]) begin
      hashed_position <= front_position;
      hashed_peek     <= front_peek;
      hashed_addr     <= bucket[9:2];
      hashed_lane     <= bucket[1:0];
      hashed_hashable <= hashable;
      hashed_literal  <= la_bytes[7:0];
    end
  end

  // HEAD SRAM
  assign sram_ce = hashable_q && ((state == READ) || (state == WRITE));
  assign sram_we = state == WRITE;

  moco_sram_256x64 u_head (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (addr_q),
    .wdata (write_word_q),
    .rdata (rdata)
  );

  // FIRST CANDIDATE AND WRITE-BACK WORD
  assign old_word = word_valid_q ? rdata : {4{EMPTY}};

  always_comb begin
    new_word = old_word;
    new_word[16*lane_q +: 16] = position_q[15:0];
  end

  // SEQUENCE
  always_comb begin
    case (state)
      IDLE:    take = hashed;
      WRITE:   take = hashed;
      DECIDE:  take = hashed && decide_valid && !decide_commit;
      default: take = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:   if (take) state <= READ;
        READ:   state <= DATA;
        DATA:   state <= RESULT;
        RESULT: if (res_ready) state <= peek_q ? DECIDE : WRITE;
        DECIDE: if (decide_valid) state <= decide_commit ? WRITE : (take ? READ : IDLE);
        WRITE:  state <= take ? READ : IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      position_q <= hashed_position;
      peek_q     <= hashed_peek;
      addr_q     <= hashed_addr;
      lane_q     <= hashed_lane;
      hashable_q <= hashed_hashable;
      literal_q  <= hashed_literal;
    end
    if (state == READ) begin
      word_valid_q <= word_valid[addr_q];
    end
    if (state == DATA) begin
      candidate_q  <= hashable_q ? old_word[16*lane_q +: 16] : EMPTY;
      write_word_q <= new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      word_valid <= '0;
    end else if (sram_we && hashable_q) begin
      word_valid[addr_q] <= 1'b1;
    end
  end

  // OUTPUTS
  assign res_valid     = state == RESULT;
  assign res_position  = position_q;
  assign res_candidate = candidate_q;
  assign res_literal   = literal_q;
  assign decide_taken  = (state == DECIDE) && decide_valid;

  assign link_valid    = (state == WRITE) && hashable_q;
  assign link_position = position_q[11:0];
  assign link_value    = candidate_q;

  assign idle          = (state == IDLE) && (front == 3'b000) && !hashed;
  assign hold_valid    = (front != 3'b000) || req_valid;
  assign hold_position = (front != 3'b000) ? front_position : req_position;

endmodule
