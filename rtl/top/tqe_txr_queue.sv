module tqe_txr_queue #(
  parameter int DEPTH = 4,
  parameter int RESPONSE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         link_up,

  input  logic         xrdy_valid,
  output logic         xrdy_ready,
  input  logic [23:0]  xrdy_sid,
  input  logic [15:0]  xrdy_oxid,
  input  logic [7:0]   xrdy_tag,
  input  logic [31:0]  xrdy_length,
  input  logic         xrdy_reply,

  input  logic         rsp_reserve,
  output logic         rsp_room,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [23:0]  rsp_sid,
  input  logic [15:0]  rsp_oxid,
  input  logic [7:0]   rsp_tag,
  input  logic         rsp_reject,
  input  logic         rsp_extended,
  input  logic [31:0]  rsp_rsn,
  input  logic [31:0]  rsp_length,
  input  logic [31:0]  rsp_dw0,
  input  logic [31:0]  rsp_dw1,
  input  logic [9:0]   rsp_head,
  input  logic [6:0]   rsp_queue,
  input  logic [15:0]  rsp_cid,
  input  logic         rsp_phase,
  input  logic [14:0]  rsp_status,

  output logic [127:0] txr_data,
  output logic         txr_last,
  output logic         txr_valid,
  input  logic         txr_ready
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int RESPONSE_INDEX_BITS = $clog2(RESPONSE_DEPTH);

  // every request has a header entry in arrival order; a response also has
  // an entry in the smaller response store, taken in the same order
  localparam int HEADER_BITS = 83;
  localparam int RESPONSE_BITS = 145;

  logic [HEADER_BITS-1:0]   header_entry [DEPTH];
  logic [RESPONSE_BITS-1:0] response_entry [RESPONSE_DEPTH];
  logic [INDEX_BITS-1:0]    header_write;
  logic [INDEX_BITS-1:0]    header_read;
  logic [INDEX_BITS:0]      header_count;
  logic [RESPONSE_INDEX_BITS-1:0] response_write;
  logic [RESPONSE_INDEX_BITS-1:0] response_read;
  logic [RESPONSE_INDEX_BITS:0]   response_count;

  logic                     xrdy_take;
  logic                     rsp_take;
  logic                     push;
  logic                     pop;
  logic                     pop_response;
  logic [HEADER_BITS-1:0]   header_in;
  logic [RESPONSE_BITS-1:0] response_in;

  // The response builder reserves a header and a response entry before it
  // asks for the completion update, and sends only what it has reserved, so
  // it never waits on a full queue. A transfer-ready goes first when both
  // come in one cycle, and never takes the reserved header. The reservation
  // counts a transfer-ready or reply waiting in the same cycle, since the
  // reserved bit reaches xrdy_ready only one cycle later.
  logic reserved;

  assign rsp_room = link_up & ~reserved & ((header_count + {{INDEX_BITS{1'b0}}, xrdy_valid}) < DEPTH[INDEX_BITS:0])
                  & (response_count < RESPONSE_DEPTH[RESPONSE_INDEX_BITS:0]);
  assign xrdy_ready = (header_count + {{INDEX_BITS{1'b0}}, reserved}) < DEPTH[INDEX_BITS:0];
  assign xrdy_take = xrdy_valid & xrdy_ready;
  assign rsp_ready = reserved & ~xrdy_take;
  assign rsp_take = rsp_valid & rsp_ready;
  assign push = xrdy_take | rsp_take;

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= 1'b0;
    else if (~link_up | rsp_take)
      reserved <= 1'b0;
    else if (rsp_reserve)
      reserved <= 1'b1;
  end

  // header: sid, oxid, tag, reject, kind, extended, length
  // An abort reply is an entry of kind 0 with the extended bit. Its length
  // field holds the refusal flag in bit 9, the high byte of its RX_ID in bits
  // 8 to 1 and the BA_RJT flag in bit 0, and goes out as zero.
  assign header_in = xrdy_take ? {xrdy_sid, xrdy_oxid, xrdy_tag, 1'b0, 1'b0, xrdy_reply, xrdy_length}
                                : {rsp_sid, rsp_oxid, rsp_tag, rsp_reject, 1'b1, rsp_extended, rsp_length};
  assign response_in = {rsp_rsn, rsp_status, rsp_phase, rsp_cid, rsp_queue, rsp_head, rsp_dw1, rsp_dw0};

  for (genvar index = 0; index < DEPTH; index++) begin : g_header
    logic                   entry_clk;
    logic [HEADER_BITS-1:0] entry;

    tqe_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (header_write == index)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= header_in;
    end

    assign header_entry[index] = entry;
  end

  for (genvar index = 0; index < RESPONSE_DEPTH; index++) begin : g_response
    logic                     entry_clk;
    logic [RESPONSE_BITS-1:0] entry;

    tqe_clock_gate u_gate (
      .clk     (clk),
      .enable  (rsp_take & (response_write == index)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= response_in;
    end

    assign response_entry[index] = entry;
  end

  // head of the queue
  logic [HEADER_BITS-1:0]   head;
  logic [RESPONSE_BITS-1:0] head_response;
  logic                     head_valid;
  logic                     head_kind;
  logic                     head_reply;
  logic                     second_beat;
  logic                     advance;
  logic                     load;
  logic [127:0]             beat;

  assign head = header_entry[header_read];
  assign head_response = response_entry[response_read];
  assign head_valid = header_count != '0;
  assign head_kind = head[33];
  assign head_reply = head[32] & ~head_kind;

  assign advance = ~txr_valid | txr_ready;
  assign load = link_up & advance & head_valid;

  // while the link is down, requests are dropped one a cycle as they reach
  // the head, and a beat waiting at the output is withdrawn
  assign pop = head_valid & (link_up ? (advance & second_beat) : 1'b1);
  assign pop_response = pop & head_kind;

  always_comb begin
    if (second_beat)
      beat = head_kind ? {head_response[112:98], head_response[97], head_response[96:81], 9'd0, head_response[80:74], 6'd0, head_response[73:64], head_response[63:0]} : 128'd0;
    else
      beat = {head[31:10],
              head_reply ? 10'd0 : head[9:0],
              head_kind ? head_response[144:113] : 32'd0,
              4'd0,
              head[9] & head_reply,
              head[0] & head_reply,
              head[32],
              head_kind,
              head[34] ? 16'hFFFF : {head_reply ? head[8:1] : 8'd0, head[42:35]},
              head[58:43],
              head[82:59]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_write <= '0;
      header_read <= '0;
      header_count <= '0;
      response_write <= '0;
      response_read <= '0;
      response_count <= '0;
      second_beat <= 1'b0;
      txr_valid <= 1'b0;
    end else begin
      if (push)
        header_write <= header_write + 1'b1;
      if (pop)
        header_read <= header_read + 1'b1;
      header_count <= header_count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
      if (rsp_take)
        response_write <= response_write + 1'b1;
      if (pop_response)
        response_read <= response_read + 1'b1;
      response_count <= response_count + {{RESPONSE_INDEX_BITS{1'b0}}, rsp_take} - {{RESPONSE_INDEX_BITS{1'b0}}, pop_response};

      if (~link_up)
        second_beat <= 1'b0;
      else if (load)
        second_beat <= ~second_beat;

      if (~link_up)
        txr_valid <= 1'b0;
      else if (advance)
        txr_valid <= head_valid;
    end
  end

  // output register
  logic output_clk;

  tqe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    txr_data <= beat;
    txr_last <= second_beat;
  end

endmodule
