// Divide-by-two control clock taken from core_clk through a clock gate.
module moco_clk_div (
  input  logic core_clk,
  input  logic rst,
  input  logic test_mode,
  output logic ctl_clk,
  output logic ctl_phase
);

  logic toggle;

  // The toggle is held low in reset, so the gate closes and ctl_clk stops low.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  moco_clk_gate u_gate (
    .clk         (core_clk),
    .enable      (toggle),
    .test_enable (test_mode),
    .gated_clk   (ctl_clk)
  );

  // High in the core cycle that ends on a ctl_clk rising edge
  assign ctl_phase = toggle;

endmodule
