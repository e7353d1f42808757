// Input dispatcher that steers tile beats by tag into one FIFO per engine.
module moco_dispatch (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ctl_rst,         // holds in_ready low until the control domain is out of reset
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

  localparam int CAPACITY = 5;      // beats held for one engine

  typedef struct packed {
    logic [7:0]   tag;
    logic [3:0]   bytes;
    logic         last;
    logic [127:0] data;
  } beat_t;

  // PORT STATE
  logic [1:0]      open_q;
  logic [1:0][7:0] tag_q;
  logic [1:0]      room;             // the engine's FIFO can take a beat
  logic            new_ready;        // the engine chosen for a new tag can take it

  logic [1:0]      hit;
  logic            new_tag;
  logic [1:0]      want;
  logic            accept;
  logic [1:0]      push;
  logic [1:0]      pop;

  // TAG STEERING
  // The port budgets leave in_tag to in_ready about 200 ps, so the two tag
  // compares select one of four ready values that come from registers and
  // the reset synchronizers alone.
  logic [1:0] same;
  logic [3:0] ready_by_match;      // indexed by {same[1], same[0]}
  logic       ports_on;

  assign same[0] = in_tag == tag_q[0];
  assign same[1] = in_tag == tag_q[1];
  assign hit = open_q & same;
  assign new_tag = ~hit[0] & ~hit[1];

  assign want[0] = hit[0] | (new_tag & ~open_q[0]);
  assign want[1] = hit[1] | (new_tag & open_q[0] & ~open_q[1]);

  assign ports_on = ~rst & ~ctl_rst;
  assign ready_by_match[0] = ports_on & new_ready;
  assign ready_by_match[1] = ports_on & (open_q[0] ? room[0] : new_ready);
  assign ready_by_match[2] = ports_on & (open_q[1] ? room[1] : new_ready);
  assign ready_by_match[3] = ports_on & ((open_q[0] & room[0]) | (open_q[1] & room[1]) |
                                         (~open_q[0] & ~open_q[1] & new_ready));
  assign in_ready = ready_by_match[{same[1], same[0]}];
  assign accept = in_valid & in_ready;
  assign push = want & {2{accept}};

  // OPEN TILES
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rst) begin
        open_q[e] <= 1'b0;
      end else if (push[e]) begin
        open_q[e] <= ~in_last;
      end
      if (push[e]) begin
        tag_q[e] <= in_tag;
      end
    end
  end

  assign open_tile = open_q;
  assign open_tag = tag_q;

  // OCCUPANCY
  // Each count covers every beat held for its engine, from the input stage
  // to the engine. Engine 0 has a ring of CAPACITY entries, and engine 1 one
  // entry less because its crossing register holds the last beat.
  logic [1:0][2:0] count_q;
  logic [1:0][2:0] count_next;
  logic [1:0]      full_next;
  logic [1:0]      open_next;

  assign count_next[0] = count_q[0] + 3'(push[0]) - 3'(pop[0]);
  assign count_next[1] = count_q[1] + 3'(push[1]) - 3'(pop[1]);
  assign full_next[0] = count_next[0] == 3'(CAPACITY);
  assign full_next[1] = count_next[1] == 3'(CAPACITY);
  assign open_next[0] = push[0] ? ~in_last : open_q[0];
  assign open_next[1] = push[1] ? ~in_last : open_q[1];

  // A new tag goes to engine 0 if it has no open tile, else to engine 1
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      room <= '0;
      new_ready <= 1'b0;
    end else begin
      count_q <= count_next;
      room <= ~full_next;
      new_ready <= cfg_enable & (open_next[0] ? (~open_next[1] & ~full_next[1]) : ~full_next[0]);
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
      stage_valid <= accept;
    end
    stage_engine     <= want[1];
    stage_beat.tag   <= in_tag;
    stage_beat.bytes <= in_last ? in_bytes : 4'd0;
    stage_beat.last  <= in_last;
    stage_beat.data  <= in_data;
  end

  // EVENTS
  logic [1:0] stall_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= '0;
    end else begin
      stall_q <= want & {2{in_valid & ~in_ready}};
    end
  end

  assign ev_in_valid[0] = stage_valid & ~stage_engine;
  assign ev_in_valid[1] = stage_valid & stage_engine;
  assign ev_in_bytes = {stage_beat.bytes == 4'd0, stage_beat.bytes};
  assign ev_in_stall = stall_q;

  // QUEUES
  // Each queue is a ring with one-hot pointers. The read pointer is a register, so the head is a
  // small AND-OR of the entries rather than an indexed read.
  logic [1:0]      queue_valid;
  beat_t [1:0]     queue_head;
  logic [1:0]      queue_pop;

  for (genvar e = 0; e < 2; e++) begin : g_queue
    localparam int DEPTH = (e == 0) ? CAPACITY : CAPACITY - 1;

    beat_t            entry [DEPTH];
    logic [DEPTH-1:0] write_hot;
    logic [DEPTH-1:0] read_hot;
    logic [DEPTH-1:0] full;
    logic             write;
    beat_t            head;

    assign write = stage_valid & (stage_engine == 1'(e));

    always_ff @(posedge clk) begin
      if (rst) begin
        write_hot <= DEPTH'(1);
        read_hot  <= DEPTH'(1);
        full      <= '0;
      end else begin
        if (write) begin
          write_hot <= {write_hot[DEPTH-2:0], write_hot[DEPTH-1]};
        end
        if (queue_pop[e]) begin
          read_hot <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
        end
        full <= (full & ~(read_hot & {DEPTH{queue_pop[e]}})) | (write_hot & {DEPTH{write}});
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write && write_hot[i]) begin
          entry[i] <= stage_beat;
        end
      end
    end

    always_comb begin
      head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head = head | (entry[i] & {$bits(beat_t){read_hot[i]}});
      end
    end

    assign queue_valid[e] = |(full & read_hot);
    assign queue_head[e]  = head;
  end

  // ENGINE 0
  assign queue_pop[0] = queue_valid[0] & beat_ready[0];
  assign pop[0] = queue_pop[0];
  assign beat_valid[0] = queue_valid[0];
  assign beat_tag[0] = queue_head[0].tag;
  assign beat_bytes[0] = queue_head[0].bytes;
  assign beat_last[0] = queue_head[0].last;
  assign beat_data[0] = queue_head[0].data;

  // ENGINE 1 CROSSING
  // Engine 1 sits across the die, so a register near it drives the beat. It refills only in the cycle
  // after it empties, so that the engine's ready does not cross the die, and an engine that takes at
  // most one beat in 16 cycles loses nothing by that.
  logic                 near_valid;
  beat_t                near_beat;

  assign queue_pop[1] = queue_valid[1] & ~near_valid;
  assign pop[1] = near_valid & beat_ready[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else if (near_valid) begin
      near_valid <= ~beat_ready[1];
    end else begin
      near_valid <= queue_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (~near_valid) begin
      near_beat <= queue_head[1];
    end
  end

  assign beat_valid[1] = near_valid;
  assign beat_tag[1] = near_beat.tag;
  assign beat_bytes[1] = near_beat.bytes;
  assign beat_last[1] = near_beat.last;
  assign beat_data[1] = near_beat.data;

endmodule
