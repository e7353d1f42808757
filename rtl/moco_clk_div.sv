// Divide-by-two control clock taken from core_clk through a clock gate.
module moco_clk_div (
  input  logic core_clk,
  input  logic rst,             // core reset
  input  logic ctl_rst,         // both control reset stages set
  input  logic test_mode,
  output logic ctl_clk,
  output logic ctl_phase
);

  logic toggle;

  // The toggle is held low while both domains are in reset, so the gate
  // closes and ctl_clk stops low. The control reset stages are clocked by
  // ctl_clk, so the clock runs until both of them hold the reset.
  always_ff @(posedge core_clk) begin
    if (rst && ctl_rst) begin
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
