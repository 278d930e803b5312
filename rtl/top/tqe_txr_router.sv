module tqe_txr_router (
  input  logic       xrdy_valid,
  output logic       xrdy_ready,
  input  logic [1:0] xrdy_port,

  input  logic       rsp_valid,
  output logic       rsp_ready,
  input  logic [1:0] rsp_port,

  output logic [3:0] queue_xrdy_valid,
  input  logic [3:0] queue_xrdy_ready,
  output logic [3:0] queue_rsp_valid,
  input  logic [3:0] queue_rsp_ready
);

  logic [3:0] xrdy_select;
  logic [3:0] rsp_select;

  assign xrdy_select = 4'b0001 << xrdy_port;
  assign rsp_select = 4'b0001 << rsp_port;

  assign queue_xrdy_valid = xrdy_select & {4{xrdy_valid}};
  assign queue_rsp_valid = rsp_select & {4{rsp_valid}};

  assign xrdy_ready = |(xrdy_select & queue_xrdy_ready);
  assign rsp_ready = |(rsp_select & queue_rsp_ready);

endmodule
