// Head-table scan of a match engine: every position hashed, looked up and inserted in order.
module moco_head #(
  parameter int AHEAD = 32             // results held from the visit on
)
(
  input  logic        clk,
  input  logic        rst,
  input  logic        tile_start,

  // TILE STATE
  input  logic        last_known,
  input  logic [16:0] tile_bytes,
  input  logic [12:0] arrive_row,
  input  logic        row_grew,
  input  logic        stop,           // the visits have reached the tile end
  input  logic [16:0] visit,
  input  logic        urgent,         // the visit waits for its result

  // LOOKAHEAD PORT
  output logic        la_valid,
  output logic        la_guess,       // gives way to a held compare
  input  logic        la_go,
  output logic [8:0]  la_position,
  input  logic [31:0] la_bytes,       // two cycles after la_go

  // RESULT
  output logic        res_valid,
  output logic [16:0] res_position,
  output logic [15:0] res_candidate,
  output logic [7:0]  res_literal,

  // CHAIN LINK
  output logic        link_valid,
  output logic [11:0] link_position,
  output logic [15:0] link_value,

  // BYTES STILL NEEDED
  output logic        idle,
  output logic [16:0] scan_position
);

  localparam logic [15:0] EMPTY = 16'hFFFF;

  typedef struct packed {
    logic [16:0] position;
    logic [7:0]  addr;
    logic [1:0]  lane;
    logic [7:0]  literal;
    logic        hashable;
  } entry_t;

  // FRONT, one lookahead read hashes the scan position and the one after it
  logic [16:0]  scan;
  logic [1:0]   front;             // lookahead read in flight, one bit a cycle
  logic [16:0]  front_position;
  logic         front_dead;        // read before a tile start or a stop
  logic         front_more;        // the byte after the read's three had arrived
  logic [1:0]   scan_arrival;      // scan + 3 against the rows held a cycle before
  logic [1:0]   more_arrival;      // scan + 4
  logic signed [18:0] held;
  logic         scan_open;         // scan lies inside the tile
  logic         scan_pair;         // the read covers two positions
  logic         front_go;
  logic         landing;
  logic         landing_pair;
  logic [9:0]   bucket;
  logic [9:0]   bucket_next;
  logic         hashable;
  logic         hashable_next;

  // HASHED QUEUE
  entry_t       queue [4];
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0]   queue_count;
  logic [2:0]   queue_claim;       // entries held or on their way from the front
  logic [1:0]   queue_push;
  entry_t       next_entry;

  // TABLE, read, data and write-back one cycle apart
  logic         read_go;
  logic [17:0]  ahead;             // queued position less the visit
  logic         data_valid;
  entry_t       data_entry;
  logic         write_valid;       // write-back of the lookup in the result register
  logic [7:0]   write_addr;
  logic [63:0]  write_word;
  logic         forward;
  logic [255:0] word_valid;        // cleared at tile start
  logic [63:0]  rdata;
  logic [63:0]  old_word;
  logic [63:0]  new_word;
  logic [15:0]  candidate;
  logic         sram_ce;

  // FRONT
  // A read is made while the queue has room for both positions of the read, so the front never waits on the back.
  // Reads are at least two cycles apart, so front_position is the oldest position whose bytes are in flight.
  assign held          = $signed({2'b00, arrive_row, 4'b0000});
  assign scan_open     = !last_known || ({1'b0, scan} < {1'b0, tile_bytes});
  assign scan_pair     = last_known ? ({1'b0, scan} + 18'd1 < {1'b0, tile_bytes}) : more_arrival[row_grew];
  assign la_valid      = !stop && !front[0] && scan_open && (last_known || scan_arrival[row_grew]) && (queue_claim <= 3'd2);
  assign la_guess      = !urgent;
  assign la_position   = scan[8:0];
  assign front_go      = la_valid && la_go;

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      scan <= '0;
    end else if (front_go) begin
      scan <= scan + (scan_pair ? 17'd2 : 17'd1);
    end

    // The arrival of the next scan position is tested a cycle ahead, and the row write of the cycle picks the bit.
    if (tile_start) begin
      scan_arrival <= 2'b10;
      more_arrival <= 2'b10;
    end else if (front_go) begin
      scan_arrival <= moco_pkg::arrival(held - 19'sd3, scan + (scan_pair ? 17'd2 : 17'd1));
      more_arrival <= moco_pkg::arrival(held - 19'sd4, scan + (scan_pair ? 17'd2 : 17'd1));
    end else begin
      scan_arrival <= moco_pkg::arrival(held - 19'sd3, scan);
      more_arrival <= moco_pkg::arrival(held - 19'sd4, scan);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front      <= '0;
      front_dead <= 1'b0;
    end else begin
      front <= {front[0], front_go};
      if (tile_start || stop) begin
        front_dead <= 1'b1;
      end else if (front == 2'b00) begin
        front_dead <= 1'b0;
      end
    end
    if (front_go) begin
      front_position <= scan;
      front_more     <= scan_pair;
    end
  end

  // HASH
  moco_hash u_hash (
    .byte0  (la_bytes[7:0]),
    .byte1  (la_bytes[15:8]),
    .byte2  (la_bytes[23:16]),
    .bucket (bucket)
  );

  moco_hash u_hash_next (
    .byte0  (la_bytes[15:8]),
    .byte1  (la_bytes[23:16]),
    .byte2  (la_bytes[31:24]),
    .bucket (bucket_next)
  );

  assign hashable      = !last_known || ({1'b0, front_position} + 18'd3 <= {1'b0, tile_bytes});
  assign hashable_next = !last_known || ({1'b0, front_position} + 18'd4 <= {1'b0, tile_bytes});
  assign landing       = front[1] && !front_dead && !tile_start && !stop;
  assign landing_pair  = landing && front_more;
  assign next_entry    = '{position: front_position + 17'd1, addr: bucket_next[9:2], lane: bucket_next[1:0],
                           literal: la_bytes[15:8], hashable: hashable_next};

  // HASHED QUEUE
  assign queue_push  = landing_pair ? 2'd2 : {1'b0, landing};

  always_ff @(posedge clk) begin
    if (landing) begin
      queue[queue_write] <= '{position: front_position, addr: bucket[9:2], lane: bucket[1:0],
                              literal: la_bytes[7:0], hashable: hashable};
    end
    if (landing_pair) begin
      queue[2'(queue_write + 2'd1)] <= next_entry;
    end
  end

  // A read in flight claims two entries, so a stop or tile start gives them back with the queue.
  always_ff @(posedge clk) begin
    if (rst || tile_start || stop) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      queue_claim <= '0;
    end else begin
      queue_read  <= queue_read + 2'(read_go);
      queue_write <= queue_write + queue_push;
      queue_count <= queue_count + 3'(queue_push) - 3'(read_go);
      queue_claim <= queue_claim + (front_go ? 3'd2 : 3'd0) - ((front[1] && !front_dead) ? 3'd2 - 3'(queue_push) : 3'd0) -
                     3'(read_go);
    end
  end

  // TABLE READ
  // A read and the previous write-back alternate on the single port, so two lookups take four cycles.
  // The result ring of the lazy stage holds AHEAD positions from the visit on, and a position below the
  // visit is looked up for its insertion alone.
  assign ahead   = {1'b0, queue[queue_read].position} - {1'b0, visit};
  assign read_go = (queue_count != 3'd0) && !write_valid && (ahead[17] || (ahead < 18'(AHEAD))) && !stop;
  assign sram_ce = (read_go && queue[queue_read].hashable) || write_valid;

  moco_sram_256x64 u_head (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_valid),
    .addr  (write_valid ? write_addr : queue[queue_read].addr),
    .wdata (write_word),
    .rdata (rdata)
  );

  // FIRST CANDIDATE AND WRITE-BACK WORD
  // The lookup before this one writes its word in this cycle, after this read, so the same word is taken
  // from its register. Every earlier write-back is in the SRAM and its valid flag.
  assign forward  = write_valid && (write_addr == data_entry.addr);
  assign old_word = forward ? write_word : (word_valid[data_entry.addr] ? rdata : {4{EMPTY}});

  // Each lane is written through a constant slice. Yosys turns a variable
  // part-select write into a shift by a negative amount, which Verilator
  // misreads in the netlist that Yosys writes back.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      new_word[16*lane +: 16] = (data_entry.lane == 2'(lane)) ? data_entry.position[15:0] : old_word[16*lane +: 16];
    end
  end

  assign candidate = data_entry.hashable ? old_word[16*data_entry.lane +: 16] : EMPTY;

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      data_valid  <= 1'b0;
      write_valid <= 1'b0;
      res_valid   <= 1'b0;
    end else begin
      data_valid  <= read_go;
      write_valid <= data_valid && data_entry.hashable;
      res_valid   <= data_valid;
    end
    if (read_go) begin
      data_entry <= queue[queue_read];
    end
    if (data_valid) begin
      write_addr    <= data_entry.addr;
      write_word    <= new_word;
      res_position  <= data_entry.position;
      res_candidate <= candidate;
      res_literal   <= data_entry.literal;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      word_valid <= '0;
    end else if (write_valid) begin
      word_valid[write_addr] <= 1'b1;
    end
  end

  // OUTPUTS
  assign link_valid    = write_valid;
  assign link_position = res_position[11:0];
  assign link_value    = res_candidate;

  assign idle          = (front == 2'b00) && (queue_count == 3'd0) && !data_valid && !write_valid;
  assign scan_position = (front != 2'b00) ? front_position : scan;

endmodule
