// Head-table lookup of a match engine: hash, read, first candidate and write-back.
module moco_head (
  input  logic        clk,
  input  logic        rst,
  input  logic        tile_start,

  // TILE STATE
  input  logic        last_known,
  input  logic [16:0] tile_bytes,
  input  logic [12:0] arrive_row,
  input  logic        row_grew,

  // REQUESTS
  input  logic        req_valid,
  output logic        req_pop,
  input  logic [16:0] req_position,
  input  logic        req_peek,       // write back only when committed
  input  logic        req_arrived,    // req_position + 3 has arrived or the tile is complete

  // LOOKAHEAD PORT
  output logic        la_valid,
  output logic        la_guess,       // read for a guessed lookup, gives way to a held compare
  input  logic        la_go,
  output logic [8:0]  la_position,
  input  logic [31:0] la_bytes,       // two cycles after la_go

  // RESULT
  output logic        res_valid,
  input  logic        res_ready,
  output logic [16:0] res_position,
  output logic [15:0] res_candidate,
  output logic [7:0]  res_literal,
  output logic        guess_ready,    // res_candidate holds the hashed guess from the next cycle on, unless a request takes it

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
    IDLE, READ, DATA, RESULT, DECIDE, GUESS_READ, GUESS_DATA, GUESS_HELD
  } state_t;

  // FRONT, lookahead read and hash of the next lookup
  logic [1:0]   front;             // lookahead read in flight, one bit a cycle
  logic [16:0]  front_position;
  logic         front_peek;
  logic         hashed;            // hashed lookup waiting for the table
  logic [16:0]  hashed_position;
  logic         hashed_peek;
  logic [7:0]   hashed_addr;
  logic [1:0]   hashed_lane;
  logic         hashed_hashable;
  logic [7:0]   hashed_literal;
  logic         take;              // the table takes the hashed lookup
  logic         take_front;        // the table takes a request's lookup as it is hashed
  logic         table_free;
  logic         guess_read;        // the idle table reads the hashed guess ahead of its request
  logic         guessing;

  // GUESSED LOOKUP, the position after the last request is hashed before it is requested
  logic         guess_open;        // guess_position not yet read
  logic [16:0]  guess_position;
  logic [1:0]   guess_arrival;     // guess_position + 3 against the rows held a cycle before
  logic signed [18:0] held;        // bytes in the rows written so far
  logic         guess_valid;
  logic         front_guess;
  logic         front_dead;        // read before the tile started
  logic         front_killed;      // guess read overtaken by a request in the cycle after its read
  logic         hashed_guess;
  logic         front_more;        // the byte after the read's three had arrived
  logic [1:0]   more_arrival;      // guess_position + 4 against the rows held a cycle before
  logic         pair;              // a request goes to the table from the front and leaves its guess hashed
  logic         landing;           // a guess read reaches the hash
  logic         first_free;        // the hashed slot is free for it
  logic         second;            // the guess after the hashed one, hashed from the same or a later read
  logic [16:0]  second_position;
  logic [7:0]   second_addr;
  logic [1:0]   second_lane;
  logic         second_hashable;
  logic [7:0]   second_literal;
  logic [9:0]   bucket_next;
  logic         hashable_next;
  logic         hit;
  logic         request_go;
  logic [16:0]  read_position;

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
  logic         direct_read;       // a request's hashed lookup reads the idle table in the cycle of its hash
  logic [7:0]   sram_addr;
  logic         sram_ce;
  logic         sram_we;
  logic [63:0]  rdata;
  logic [63:0]  old_word;
  logic [63:0]  new_word;
  logic [63:0]  write_word_q;
  logic [15:0]  candidate_q;
  logic         write_now;
  logic         hit_write;         // a committed hit on the held guess writes back in its own cycle
  logic         written;           // the lookup in RESULT is written back already
  logic         result_read;       // the table reads the hashed lookup in a RESULT that is written back
  logic         link_late;         // link of a hit written back in the previous cycle

  // REQUEST
  // The next lookup reads the lookahead while the table serves the previous one, and waits as hashed until the table is free.
  // A request that matches a hashed guess skips the read.
  assign hit         = hashed && hashed_guess && req_valid && (req_position == hashed_position);
  assign request_go  = ((front == 2'b00) || ((front != 2'b11) && front_guess)) && (!hashed || (hashed_guess && !hit)) &&
                       req_valid && req_arrived;
  assign guess_valid = (front == 2'b00) && (!hashed || (hashed_guess && !second)) && !req_valid && guess_open &&
                       (last_known || guess_arrival[row_grew]);
  assign la_valid    = request_go || guess_valid;
  assign la_guess    = !request_go;
  assign read_position = request_go ? req_position : guess_position;
  assign la_position   = read_position[8:0];
  assign req_pop     = (la_go && request_go) || (hit && take);

  assign held = $signed({2'b00, arrive_row, 4'b0000});

  // HASH
  moco_hash u_hash (
    .byte0  (la_bytes[7:0]),
    .byte1  (la_bytes[15:8]),
    .byte2  (la_bytes[23:16]),
    .bucket (bucket)
  );

  // The guess after a request is hashed from the same read when the fourth byte had arrived, so it
  // needs no read of its own and is ready as soon as the request goes to the table.
  moco_hash u_hash_next (
    .byte0  (la_bytes[15:8]),
    .byte1  (la_bytes[23:16]),
    .byte2  (la_bytes[31:24]),
    .bucket (bucket_next)
  );

  assign hashable      = !last_known || ({1'b0, front_position} + 18'd3 <= {1'b0, tile_bytes});
  assign hashable_next = !last_known || ({1'b0, front_position} + 18'd4 <= {1'b0, tile_bytes});
  assign pair          = take_front && front_more && !tile_start;
  assign landing       = front[1] && !front_dead && !front_killed && front_guess && !tile_start && !request_go;
  assign first_free    = !hashed || take;

  always_ff @(posedge clk) begin
    if (rst) begin
      front        <= '0;
      front_killed <= 1'b0;
      hashed       <= 1'b0;
    end else begin
      front        <= {front[0], la_go};
      front_killed <= request_go && front[0];
      if ((front[1] && !front_dead && !front_killed && !front_guess && (!take_front || pair)) || (landing && first_free) ||
          (hit && take && second)) begin
        hashed <= 1'b1;
      end else if (take || (hashed && hashed_guess && (tile_start || request_go))) begin
        hashed <= 1'b0;
      end
    end

    // GUESS SLOTS
    // A guess read fills the hashed slot and, when its fourth byte had arrived, the second slot with the
    // position after it. With the hashed slot taken it fills the second slot. A hit moves the second
    // guess up, and any request that misses drops both.
    if (rst || tile_start || (hashed && hashed_guess && request_go)) begin
      second <= 1'b0;
    end else if (landing) begin
      second <= first_free ? front_more : 1'b1;
    end else if (hit && take) begin
      second <= 1'b0;
    end
    if (landing && !first_free) begin
      second_position <= front_position;
      second_addr     <= bucket[9:2];
      second_lane     <= bucket[1:0];
      second_hashable <= hashable;
      second_literal  <= la_bytes[7:0];
    end else if (landing) begin
      second_position <= front_position + 17'd1;
      second_addr     <= bucket_next[9:2];
      second_lane     <= bucket_next[1:0];
      second_hashable <= hashable_next;
      second_literal  <= la_bytes[15:8];
    end

    if (rst || tile_start) begin
      front_dead <= front != 2'b00;
      guess_open <= 1'b0;
    end else begin
      if (front == 2'b00) begin
        front_dead <= 1'b0;
      end
      if (la_go) begin
        guess_open <= request_go;
      end else if (pair) begin
        guess_open <= 1'b1;
      end else if (landing) begin
        guess_open <= first_free && !front_more;
      end else if (hit && take && !(front != 2'b00 && front_guess)) begin
        guess_open <= 1'b1;
      end
    end
    if (la_go) begin
      front_position <= read_position;
      front_peek     <= req_peek;
      front_guess    <= !request_go;
    end

    // The arrival of a new guess is tested on the position it follows, so no adder precedes the test.
    // A guess that moves on from a read is taken as not arrived for a cycle, until its own test is made.
    if (la_go && request_go) begin
      guess_position <= req_position + 17'd1;
      guess_arrival  <= moco_pkg::arrival(held - 19'sd4, req_position);
    end else if (pair) begin
      guess_position <= front_position + 17'd2;
      guess_arrival  <= 2'b00;
    end else if (landing) begin
      guess_position <= front_position + ((first_free && front_more) ? 17'd2 : 17'd1);
      guess_arrival  <= 2'b00;
    end else if (hit && take && !second && !(front != 2'b00 && front_guess)) begin
      guess_position <= hashed_position + 17'd1;
      guess_arrival  <= moco_pkg::arrival(held - 19'sd4, hashed_position);
    end else begin
      guess_arrival  <= moco_pkg::arrival(held - 19'sd3, guess_position);
    end
    more_arrival <= moco_pkg::arrival(held - 19'sd4, guess_position);

    // The fourth byte is tested in the cycle in which the read picks its lanes.
    if (front[0]) begin
      front_more <= last_known || (front_guess ? more_arrival[row_grew] : guess_arrival[row_grew]);
    end

    if (pair) begin
      hashed_position <= front_position + 17'd1;
      hashed_guess    <= 1'b1;
      hashed_addr     <= bucket_next[9:2];
      hashed_lane     <= bucket_next[1:0];
      hashed_hashable <= hashable_next;
      hashed_literal  <= la_bytes[15:8];
    end else if (hit && take && second) begin
      hashed_position <= second_position;
      hashed_guess    <= 1'b1;
      hashed_addr     <= second_addr;
      hashed_lane     <= second_lane;
      hashed_hashable <= second_hashable;
      hashed_literal  <= second_literal;
    end else if (front[1] && (!landing || first_free)) begin
      hashed_position <= front_position;
      hashed_peek     <= front_peek;
      hashed_guess    <= front_guess;
      hashed_addr     <= bucket[9:2];
      hashed_lane     <= bucket[1:0];
      hashed_hashable <= hashable;
      hashed_literal  <= la_bytes[7:0];
    end
  end

  // HEAD SRAM
  // A committed lookup writes back in its result cycle, and a held one in the cycle of its commit.
  // A committed hit on a held guess writes back as it is taken, so the table reads the next hashed
  // lookup in the result cycle. That read is made whatever the lazy stage does and is dropped when
  // the result stays, which keeps res_ready out of the address.
  assign hit_write   = (state == GUESS_HELD) && hit && !req_peek;
  assign write_now   = ((state == DECIDE) && decide_valid && decide_commit) ||
                       ((state == RESULT) && res_ready && !peek_q && !written) || hit_write;
  assign result_read = (state == RESULT) && written && hashed;
  assign sram_ce     = direct_read || result_read || (hashable_q && ((state == READ) || (state == GUESS_READ) || write_now));
  assign sram_addr   = direct_read ? bucket[9:2] : (result_read ? hashed_addr : addr_q);
  assign sram_we     = write_now;

  moco_sram_256x64 u_head (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_word_q),
    .rdata (rdata)
  );

  // FIRST CANDIDATE AND WRITE-BACK WORD
  // The valid flag is read with the data, because a direct read has no address register yet. No write
  // can fall between the read and its data.
  assign old_word = word_valid[addr_q] ? rdata : {4{EMPTY}};

  // Each lane is written through a constant slice. Yosys turns a variable
  // part-select write into a shift by a negative amount, which Verilator
  // misreads in the netlist that Yosys writes back.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      new_word[16*lane +: 16] = (lane_q == 2'(lane)) ? position_q[15:0] : old_word[16*lane +: 16];
    end
  end

  // SEQUENCE
  // A request's lookup that reaches the hash with the table free goes to the table at once. A guess
  // always waits as hashed, so the request compare of a hit stays off the direct path.
  // The idle table reads a hashed guess before its request and holds the result without a write-back.
  // No other lookup can write the table until the guess is taken or dropped, so the held word stays current.
  assign guessing = (state == GUESS_READ) || (state == GUESS_DATA) || (state == GUESS_HELD);

  always_comb begin
    case (state)
      IDLE:       table_free = 1'b1;
      RESULT:     table_free = res_ready && !peek_q;
      DECIDE:     table_free = decide_valid;
      GUESS_READ: table_free = 1'b1;
      GUESS_DATA: table_free = 1'b1;
      GUESS_HELD: table_free = 1'b1;
      default:    table_free = 1'b0;
    endcase
  end

  assign take       = hashed && (!hashed_guess || hit) && table_free;
  assign take_front = front[1] && !front_dead && !front_killed && !front_guess && table_free;
  assign direct_read = front[1] && !front_dead && !front_killed && !front_guess && ((state == IDLE) || guessing);
  assign guess_read = hashed && hashed_guess && !req_valid && !take_front &&
                      ((state == IDLE) || (((state == RESULT) || (state == DECIDE)) && table_free));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:       if (direct_read) state <= DATA; else if (take) state <= READ; else if (guess_read) state <= GUESS_READ;
        READ:       state <= DATA;
        DATA:       state <= RESULT;
        RESULT:     if (res_ready) state <= peek_q ? DECIDE : (take_front ? READ : (take ? (written ? DATA : READ) :
                                                   (guess_read ? (written ? GUESS_DATA : GUESS_READ) : IDLE)));
        DECIDE:     if (decide_valid) state <= (take || take_front) ? READ : (guess_read ? GUESS_READ : IDLE);
        GUESS_READ: state <= (take || direct_read) ? DATA : (hashed ? GUESS_DATA : IDLE);
        GUESS_DATA: state <= take ? RESULT : (direct_read ? DATA : (hashed ? GUESS_HELD : IDLE));
        GUESS_HELD: state <= take ? RESULT : (direct_read ? DATA : (hashed ? GUESS_HELD : IDLE));
        default:    state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_front) begin
      position_q <= front_position;
      peek_q     <= front_peek;
      addr_q     <= bucket[9:2];
      lane_q     <= bucket[1:0];
      hashable_q <= hashable;
      literal_q  <= la_bytes[7:0];
    end else if (take || guess_read) begin
      position_q <= hashed_position;
      peek_q     <= hashed_guess ? req_peek : hashed_peek;
      addr_q     <= hashed_addr;
      lane_q     <= hashed_lane;
      hashable_q <= hashed_hashable;
      literal_q  <= hashed_literal;
    end
    if ((state == DATA) || (state == GUESS_DATA)) begin
      candidate_q  <= hashable_q ? old_word[16*lane_q +: 16] : EMPTY;
      write_word_q <= new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_late <= 1'b0;
      written   <= 1'b0;
    end else if (hit_write) begin
      link_late <= 1'b1;
      written   <= 1'b1;
    end else begin
      link_late <= 1'b0;
      if ((state == RESULT) && res_ready) begin
        written <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      word_valid <= '0;
    end else if (write_now && hashable_q) begin
      word_valid[addr_q] <= 1'b1;
    end
  end

  // OUTPUTS
  assign res_valid     = (state == RESULT) || (state == DECIDE);
  assign res_position  = position_q;
  assign res_candidate = candidate_q;
  assign res_literal   = literal_q;
  assign decide_taken  = (state == DECIDE) && decide_valid;
  assign guess_ready   = ((state == GUESS_DATA) || (state == GUESS_HELD)) && hashed && hashed_guess &&
                         ((front == 2'b00) || front_guess);

  // The link of a hit follows in its result cycle, where the chain port is more often free, and the
  // hit compare stays out of the chain inputs.
  assign link_valid    = (((state == DECIDE) && decide_valid && decide_commit) ||
                          ((state == RESULT) && res_ready && !peek_q && !written) || link_late) && hashable_q;
  assign link_position = position_q[11:0];
  assign link_value    = candidate_q;

  assign idle          = ((state == IDLE) || guessing) && ((front == 2'b00) || front_guess) && (!hashed || hashed_guess);
  assign hold_valid    = ((front != 2'b00) && !front_guess) || req_valid;
  assign hold_position = ((front != 2'b00) && !front_guess) ? front_position : req_position;

endmodule
