// Reset synchronizer, used as a synchronous reset afterwards
module lro_sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The kit's scan flip-flops have no asynchronous reset, so the raw pin
  // feeds only the first stage and both edges of the reset take effect
  // STAGES cycles late.
  lro_sync_bit #(
    .STAGES (STAGES)
  ) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_out_n)
  );

endmodule
