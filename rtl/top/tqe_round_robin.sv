module tqe_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] pick
);

  // one-hot pick of the first request after the last one taken
  logic [WIDTH-1:0]   previous;
  logic [WIDTH-1:0]   after;
  logic [2*WIDTH-1:0] masked;
  logic [2*WIDTH-1:0] first;

  assign after = ~((previous << 1) - 1'b1);
  assign masked = {request, request & after};
  assign first = masked & (~masked + 1'b1);
  assign pick = first[WIDTH-1:0] | first[2*WIDTH-1:WIDTH];

  always_ff @(posedge clk) begin
    if (rst)
      previous <= {1'b1, {(WIDTH - 1){1'b0}}};
    else if (advance & |request)
      previous <= pick;
  end

endmodule
