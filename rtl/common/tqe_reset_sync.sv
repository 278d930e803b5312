module tqe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  tqe_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
