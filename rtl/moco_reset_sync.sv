// Reset synchronizer with asynchronous assertion and synchronous release.
module moco_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst             // active high, in the clk domain
);

  logic [STAGES-1:0] chain;

  // The chain is set at once by rst_n_async and shifts in zeros after release.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      chain <= '1;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b0};
    end
  end

  assign rst = chain[STAGES-1];

endmodule
