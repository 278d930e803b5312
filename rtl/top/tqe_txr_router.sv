module tqe_txr_router (
  input  logic       rsp_valid,
  output logic       rsp_ready,
  input  logic [1:0] rsp_port,

  output logic [3:0] queue_rsp_valid,
  input  logic [3:0] queue_rsp_ready
);

  logic [3:0] rsp_select;

  assign rsp_select = 4'b0001 << rsp_port;
  assign queue_rsp_valid = rsp_select & {4{rsp_valid}};
  assign rsp_ready = |(rsp_select & queue_rsp_ready);

endmodule
