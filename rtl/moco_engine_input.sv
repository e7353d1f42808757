// Two-beat input buffer of a match engine, with the configuration taken at each first beat.
module moco_engine_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [3:0]   beat_bytes,
  input  logic [7:0]   beat_tag,
  input  logic [2:0]   cfg_candidates,
  input  logic [8:0]   cfg_nice,
  input  logic         cfg_lazy,

  output logic         head_valid,
  input  logic         head_pop,
  output logic [127:0] head_data,
  output logic         head_first,
  output logic         head_last,
  output logic [3:0]   head_bytes,
  output logic [7:0]   head_tag,
  output logic [2:0]   head_candidates,
  output logic [8:0]   head_nice,
  output logic         head_lazy
);

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [3:0]   bytes;
    logic [7:0]   tag;
    logic [2:0]   candidates;
    logic [8:0]   nice;
    logic         lazy;
  } entry_t;

  entry_t     entry [2];
  logic [1:0] count;
  logic       read_index;
  logic       write_index;
  logic       next_first;          // the next accepted beat starts a tile
  logic       push;
  logic       pop;

  assign push = beat_valid && beat_ready;
  assign pop  = head_pop && head_valid;

  // STORAGE
  // Each entry has its own clock gate in place of a hold multiplexer on every bit.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic   entry_clk;
    entry_t held;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 1'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held.data       <= beat_data;
      held.first      <= next_first;
      held.last       <= beat_last;
      held.bytes      <= beat_bytes;
      held.tag        <= beat_tag;
      held.candidates <= cfg_candidates;
      held.nice       <= cfg_nice;
      held.lazy       <= cfg_lazy;
    end

    assign entry[i] = held;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      count       <= '0;
      read_index  <= 1'b0;
      write_index <= 1'b0;
      next_first  <= 1'b1;
      beat_ready  <= 1'b0;
    end else begin
      if (push) begin
        write_index <= !write_index;
        next_first  <= beat_last;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      count      <= count + 2'(push) - 2'(pop);
      beat_ready <= (count + 2'(push) - 2'(pop)) != 2'd2;
    end
  end

  // HEAD
  assign head_valid      = count != 2'd0;
  assign head_data       = entry[read_index].data;
  assign head_first      = entry[read_index].first;
  assign head_last       = entry[read_index].last;
  assign head_bytes      = entry[read_index].bytes;
  assign head_tag        = entry[read_index].tag;
  assign head_candidates = entry[read_index].candidates;
  assign head_nice       = entry[read_index].nice;
  assign head_lazy       = entry[read_index].lazy;

endmodule
