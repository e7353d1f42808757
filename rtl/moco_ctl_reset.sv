// Control reset, taken from the synchronized core reset on control edges.
module moco_ctl_reset (
  input  logic ctl_clk,
  input  logic core_rst,
  output logic rst,             // active high, in the ctl_clk domain
  output logic settled          // both stages hold the reset
);

  // core_rst is a core_clk register and ctl_clk is derived from core_clk,
  // so both stages are timed paths and the divider may read them.
  logic [1:0] stages;

  always_ff @(posedge ctl_clk) begin
    stages <= {stages[0], core_rst};
  end

  assign rst     = stages[1];
  assign settled = &stages;

endmodule
