// Two-entry register slice with a registered ready, between the emit stage and the packer.
module moco_op_skid #(
  parameter int WIDTH = 73
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            count;
  logic                  read_index;
  logic                  write_index;
  logic                  push;
  logic                  pop;

  assign in_ready  = count != 2'd2;
  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_index];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count       <= 2'd0;
      read_index  <= 1'b0;
      write_index <= 1'b0;
    end else begin
      count       <= count + 2'(push) - 2'(pop);
      read_index  <= read_index ^ pop;
      write_index <= write_index ^ push;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;

    moco_clk_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 1'(index)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= in_data;
    end

    assign entry[index] = held;
  end

endmodule
