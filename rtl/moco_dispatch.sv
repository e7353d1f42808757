// Input dispatcher with a shared beat pool that keeps four entries for each engine.
module moco_dispatch (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ctl_rst,         // holds in_ready low until the control domain is out of reset
  input  logic                  test_mode,
  input  logic                  cfg_enable,

  // TILE INPUT
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [127:0]          in_data,
  input  logic                  in_last,
  input  logic [3:0]            in_bytes,
  input  logic [7:0]            in_tag,

  // ENGINES
  output logic [1:0]            beat_valid,
  input  logic [1:0]            beat_ready,
  output logic [1:0][127:0]     beat_data,
  output logic [1:0]            beat_last,
  output logic [1:0][3:0]       beat_bytes,
  output logic [1:0][7:0]       beat_tag,

  // STATUS AND EVENTS
  output logic [1:0]            open_tile,
  output logic [1:0][7:0]       open_tag,
  output logic [1:0]            ev_in_valid,
  output logic [4:0]            ev_in_bytes,
  output logic [1:0]            ev_in_stall
);

  typedef struct packed {
    logic [7:0]   tag;
    logic [3:0]   bytes;
    logic         last;
    logic [127:0] data;
  } beat_t;

  // PORT STATE
  logic [1:0]      open_q;
  logic [1:0][7:0] tag_q;
  logic [1:0]      room;             // the pool can take a beat of the engine
  logic            enable_q;         // ENABLE one edge late

  logic [1:0]      hit;
  logic            new_tag;
  logic [1:0]      want;
  logic            accept;
  logic [1:0]      take;
  logic            leave;
  logic [1:0]      push;

  // TAG STEERING
  logic [1:0] same;
  logic       ports_on;
  logic       ready_q;

  assign same[0] = in_tag == tag_q[0];
  assign same[1] = in_tag == tag_q[1];
  assign hit = open_q & same;
  assign new_tag = ~hit[0] & ~hit[1];

  assign want[0] = hit[0] | (new_tag & ~open_q[0]);
  assign want[1] = hit[1] | (new_tag & open_q[0] & ~open_q[1]);

  assign ports_on = ~rst & ~ctl_rst;
  assign in_ready = ports_on & ready_q;
  assign accept = in_valid & in_ready;
  assign take = want & {2{accept}};

  // OPEN TILES
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rst) begin
        open_q[e] <= 1'b0;
      end else if (take[e]) begin
        open_q[e] <= ~in_last;
      end
      if (take[e]) begin
        tag_q[e] <= in_tag;
      end
    end
  end

  assign open_tile = open_q;
  assign open_tag = tag_q;

  // INPUT REGISTER
  // Two slots in a ring. ready_q repeats the fill of the ring so that in_ready is one gate on a flop,
  // because the port budgets leave no time for the tag compare in front of it.
  typedef struct packed {
    logic [1:0] engine;              // one-hot, zero for a third tag
    logic       first;               // first beat of a new tag
    beat_t      beat;
  } slot_t;

  slot_t      slot [2];
  logic [1:0] slot_valid;
  logic [1:0] slot_valid_next;
  logic       write_slot;
  logic       read_slot;
  slot_t      oldest;
  logic       oldest_valid;

  // Only the free slot at the write pointer loads, and accept qualifies it through slot_valid, so no
  // input drives a clock gate enable.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic  slot_clk;
    slot_t held;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (~slot_valid[i] && write_slot == 1'(i)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held.engine     <= want;
      held.first      <= new_tag;
      held.beat.tag   <= in_tag;
      held.beat.bytes <= in_last ? in_bytes : 4'd0;
      held.beat.last  <= in_last;
      held.beat.data  <= in_data;
    end

    assign slot[i] = held;
  end

  assign oldest = read_slot ? slot[1] : slot[0];
  assign oldest_valid = slot_valid[read_slot];

  // A beat with no engine never leaves, so a third tag holds the stream until reset
  assign leave = oldest_valid & |(oldest.engine & room) & (enable_q | ~oldest.first);
  assign push = oldest.engine & {2{leave}};

  for (genvar i = 0; i < 2; i++) begin : g_slot_valid
    assign slot_valid_next[i] = (slot_valid[i] & ~(leave & read_slot == 1'(i))) |
                                (accept & write_slot == 1'(i));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot  <= read_slot ^ leave;
      ready_q    <= ~&slot_valid_next;
    end
  end

  // OCCUPANCY
  // Both engines draw on one pool, so that the engine that is ahead in the interleave can hold more
  // beats while the other catches up. A beat for a full share holds the whole stream, and the depth
  // the other engine has in that time sets how much the interleave costs it. Each count covers the
  // input stage and the pool. The share leaves RESERVE entries to the other engine, so an engine with
  // fewer than RESERVE beats always has room and the pool can only be full with both at RESERVE or more.
  localparam int POOL       = 12;
  localparam int RESERVE    = 4;
  localparam int SHARE      = POOL - RESERVE;
  localparam int COUNT_BITS = $clog2(POOL + 1);

  logic [1:0][COUNT_BITS-1:0] count_q;
  logic [1:0][COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0]      total_q;
  logic [COUNT_BITS-1:0]      total_next;
  logic [1:0]                 move;             // the engine's oldest entry goes to its output register

  assign count_next[0] = count_q[0] + COUNT_BITS'(push[0]) - COUNT_BITS'(move[0]);
  assign count_next[1] = count_q[1] + COUNT_BITS'(push[1]) - COUNT_BITS'(move[1]);
  assign total_next    = total_q + COUNT_BITS'(leave) - COUNT_BITS'(move[0]) - COUNT_BITS'(move[1]);

  // enable_q delays ENABLE by one edge, so a first beat can still leave at the edge after ENABLE is cleared
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q  <= '0;
      total_q  <= '0;
      room     <= '0;
      enable_q <= 1'b0;
    end else begin
      count_q  <= count_next;
      total_q  <= total_next;
      room[0]  <= count_next[0] < COUNT_BITS'(SHARE) && total_next < COUNT_BITS'(POOL);
      room[1]  <= count_next[1] < COUNT_BITS'(SHARE) && total_next < COUNT_BITS'(POOL);
      enable_q <= cfg_enable;
    end
  end

  // INPUT STAGE
  // The stage loads every cycle and stage_valid qualifies it, which saves a hold multiplexer on each bit.
  logic                 stage_valid;
  logic                 stage_engine;
  beat_t                stage_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= leave;
    end
    stage_engine <= oldest.engine[1];
    stage_beat   <= oldest.beat;
  end

  // EVENTS
  logic [1:0] stall_q;
  logic [1:0] taken_q;
  logic [3:0] taken_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= '0;
      taken_q <= '0;
    end else begin
      stall_q <= want & {2{in_valid & ~in_ready}};
      taken_q <= take;
    end
    taken_bytes <= in_last ? in_bytes : 4'd0;
  end

  assign ev_in_valid = taken_q;
  assign ev_in_bytes = {taken_bytes == 4'd0, taken_bytes};
  assign ev_in_stall = stall_q;

  // POOL
  // A beat from the stage takes the lowest free entry. older[i][j] (i < j) is set when entry i was
  // written before entry j, and the head of an engine is its entry with no older one of its own.
  beat_t                pool [POOL];
  logic [POOL-1:0]      pool_valid;
  logic [POOL-1:0]      pool_engine;
  logic [POOL-1:0]      older [POOL];
  logic [POOL-1:0]      ahead [POOL];
  logic [POOL-1:0]      free_hot;
  logic [POOL-1:0]      fill;
  logic [1:0][POOL-1:0] mine;
  logic [1:0][POOL-1:0] head_hot;
  logic [1:0]           has;
  logic [POOL-1:0]      leave_hot;
  beat_t                head;
  logic [1:0]           out_valid;
  logic [1:0]           out_take;
  beat_t                out_beat [2];

  always_comb begin
    free_hot = '0;
    for (int i = POOL - 1; i >= 0; i--) begin
      if (!pool_valid[i]) begin
        free_hot = POOL'(1) << i;
      end
    end
  end

  assign fill = free_hot & {POOL{stage_valid}};

  // Each entry loads through its own clock gate in place of a hold multiplexer on every bit. The
  // entries hold the complement of the stage, so that they load from the stage's inverted outputs
  // and drive the head multiplexer from their own, with no inverter on either side.
  for (genvar i = 0; i < POOL; i++) begin : g_entry
    logic  entry_clk;
    beat_t held_n;
    logic  held_engine_n;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (fill[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_n        <= ~stage_beat;
      held_engine_n <= ~stage_engine;
    end

    assign pool[i]        = ~held_n;
    assign pool_engine[i] = ~held_engine_n;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL; i++) begin
      for (int j = i + 1; j < POOL; j++) begin
        if (fill[j]) begin
          older[i][j] <= 1'b1;
        end else if (fill[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_valid <= '0;
    end else begin
      pool_valid <= (pool_valid & ~leave_hot) | fill;
    end
  end

  // HEAD
  // One entry leaves the pool a cycle, into an empty output register, engine 0 first. An engine takes
  // at most one beat in 16 cycles, so the cycle that its output register stays empty after a take
  // costs nothing, and the choice comes from registers alone.
  always_comb begin
    for (int i = 0; i < POOL; i++) begin
      for (int j = 0; j < POOL; j++) begin
        ahead[i][j] = (j < i) ? older[j][i] : ((j > i) ? !older[i][j] : 1'b0);
      end
    end
  end

  assign mine[0] = pool_valid & ~pool_engine;
  assign mine[1] = pool_valid & pool_engine;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < POOL; i++) begin
        head_hot[e][i] = mine[e][i] && !(|(mine[e] & ahead[i]));
      end
      has[e] = |mine[e];
    end
  end

  assign move[0]   = has[0] & ~out_valid[0];
  assign move[1]   = has[1] & ~out_valid[1] & ~move[0];
  assign leave_hot = move[0] ? head_hot[0] : (move[1] ? head_hot[1] : '0);

  always_comb begin
    head = '0;
    for (int i = 0; i < POOL; i++) begin
      head = head | (pool[i] & {$bits(beat_t){leave_hot[i]}});
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= move | (out_valid & ~out_take);
    end
  end

  // Engine 0's register holds the complement of the head and drives the engine's port from its
  // inverted outputs. Engine 1's holds the head itself, because its crossing register loads the
  // complement from there.
  for (genvar e = 0; e < 2; e++) begin : g_out
    logic  out_clk;
    beat_t held;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (move[e]),
      .test_enable (test_mode),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      held <= (e == 0) ? ~head : head;
    end

    assign out_beat[e] = (e == 0) ? ~held : held;
  end

  // ENGINE 0
  assign out_take[0]   = out_valid[0] & beat_ready[0];
  assign beat_valid[0] = out_valid[0];
  assign beat_tag[0]   = out_beat[0].tag;
  assign beat_bytes[0] = out_beat[0].bytes;
  assign beat_last[0]  = out_beat[0].last;
  assign beat_data[0]  = out_beat[0].data;

  // ENGINE 1 CROSSING
  // Engine 1 sits across the die, so a register near it drives the beat. It refills only in the cycle
  // after it empties, so that the engine's ready does not cross the die, and an engine that takes at
  // most one beat in 16 cycles loses nothing by that.
  logic  near_valid;
  beat_t near_beat;
  beat_t near_beat_n;                   // complement, loaded from the inverted outputs of engine 1's register

  assign out_take[1] = out_valid[1] & ~near_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else if (near_valid) begin
      near_valid <= ~beat_ready[1];
    end else begin
      near_valid <= out_valid[1];
    end
  end

  logic near_clk;

  moco_clk_gate u_near_gate (
    .clk         (clk),
    .enable      (~near_valid),
    .test_enable (test_mode),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_beat_n <= ~out_beat[1];
  end

  assign near_beat     = ~near_beat_n;
  assign beat_valid[1] = near_valid;
  assign beat_tag[1]   = near_beat.tag;
  assign beat_bytes[1] = near_beat.bytes;
  assign beat_last[1]  = near_beat.last;
  assign beat_data[1]  = near_beat.data;

endmodule
