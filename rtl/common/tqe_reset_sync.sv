module tqe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The chain carries the reset level as 1, so flops that start at all ones
  // hold the domain in reset from its first edge instead of letting it run
  // on its start state until the asserted reset has passed the chain.
  tqe_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst)
  );

endmodule
