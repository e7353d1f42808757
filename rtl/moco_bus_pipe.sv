// Two-stage pipeline of the crossbar's return bus on fabric_clk.
module moco_bus_pipe #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  logic [WIDTH-1:0] north;   // along the north edge
  logic [WIDTH-1:0] south;   // along the south edge

  // No reset, so the bus keeps running through a core reset. The south stage holds the
  // inverted bus, so that it loads from the north flops' inverted outputs and drives the
  // port from its own, and neither stage needs an inverter.
  always_ff @(posedge clk) begin
    north <= bus_in;
    south <= ~north;
  end

  assign bus_out = ~south;

endmodule
