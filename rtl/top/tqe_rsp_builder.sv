module tqe_rsp_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] cq_data,
  input  logic         cq_valid,
  output logic         cq_ready,

  output logic         trk_req_valid,
  input  logic         trk_req_ready,
  output logic [7:0]   trk_req_tag,
  input  logic         trk_rsp_valid,
  input  logic         trk_rsp_in_use,
  input  logic         trk_rsp_failed,
  input  logic         trk_rsp_orphan,
  input  logic         trk_rsp_ext,
  input  logic [1:0]   trk_rsp_port,
  input  logic [23:0]  trk_rsp_sid,
  input  logic [15:0]  trk_rsp_oxid,
  input  logic [6:0]   trk_rsp_queue,
  input  logic [15:0]  trk_rsp_cid,
  input  logic [31:0]  trk_rsp_length,

  input  logic         rej_valid,
  output logic         rej_ready,
  input  logic [1:0]   rej_port,
  input  logic [23:0]  rej_sid,
  input  logic [15:0]  rej_oxid,
  input  logic [6:0]   rej_queue,
  input  logic [15:0]  rej_cid,

  output logic         ptr_cpl_valid,
  input  logic         ptr_cpl_ready,
  output logic [6:0]   ptr_cpl_queue,
  output logic         ptr_cpl_forced,
  input  logic         ptr_res_valid,
  input  logic [9:0]   ptr_res_head,
  input  logic         ptr_res_phase,
  input  logic [31:0]  ptr_res_rsn,
  input  logic         ptr_res_extended,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_port,
  output logic [23:0]  rsp_sid,
  output logic [15:0]  rsp_oxid,
  output logic [7:0]   rsp_tag,
  output logic         rsp_reject,
  output logic         rsp_extended,
  output logic [31:0]  rsp_rsn,
  output logic [31:0]  rsp_length,
  output logic [31:0]  rsp_dw0,
  output logic [31:0]  rsp_dw1,
  output logic [9:0]   rsp_head,
  output logic [6:0]   rsp_queue,
  output logic [15:0]  rsp_cid,
  output logic         rsp_phase,
  output logic [14:0]  rsp_status,

  output logic         free_valid,
  input  logic         free_ready,
  output logic [7:0]   free_tag,

  output logic [7:0]   cpl_tag,
  input  logic         cpl_clear,

  input  logic [7:0]   abts_tag,
  output logic         abts_hold,

  output logic         cnt_stray
);

  localparam logic [14:0] STATUS_DATA_TRANSFER_ERROR = 15'h0004;
  localparam logic [14:0] STATUS_COMMAND_INTERRUPTED = 15'h0021;

  // lookup: the completion at the buffer head and its tracker row
  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_WAIT,
    LOOKUP_READY
  } lookup_state_t;

  lookup_state_t lookup_state;
  logic          drained;
  logic          tracker_in_use;
  logic          tracker_failed;
  logic          tracker_orphan;
  logic          tracker_ext;
  logic [1:0]    tracker_port;
  logic [23:0]   tracker_sid;
  logic [15:0]   tracker_oxid;
  logic [6:0]    tracker_queue;
  logic [15:0]   tracker_cid;
  logic [31:0]   tracker_length;
  logic          tracker_clk;

  // The tracker row is read only once no port forwards a data frame of the
  // completion's tag, so that an error at the frame's end is in the row. The
  // check is registered, and taken again for every new completion.
  assign cpl_tag = cq_data[103:96];
  assign trk_req_valid = (lookup_state == LOOKUP_IDLE) & cq_valid & drained;
  assign trk_req_tag = cq_data[103:96];

  tqe_clock_gate u_tracker_gate (
    .clk     (clk),
    .enable  (trk_rsp_valid),
    .scan_en (scan_en),
    .gclk    (tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    tracker_in_use <= trk_rsp_in_use;
    tracker_failed <= trk_rsp_failed;
    tracker_orphan <= trk_rsp_orphan;
    tracker_ext <= trk_rsp_ext;
    tracker_port <= trk_rsp_port;
    tracker_sid <= trk_rsp_sid;
    tracker_oxid <= trk_rsp_oxid;
    tracker_queue <= trk_rsp_queue;
    tracker_cid <= trk_rsp_cid;
    tracker_length <= trk_rsp_length;
  end

  // status and the conditions that force an extended response
  logic [14:0] backend_status;
  logic [14:0] completion_status;
  logic        completion_forced;

  assign backend_status = cq_data[127:113];
  assign completion_status = (tracker_failed & (backend_status == 15'd0)) ? STATUS_DATA_TRANSFER_ERROR : backend_status;
  assign completion_forced = (completion_status != 15'd0)
                           | (cq_data[63:0] != 64'd0)
                           | tracker_ext
                           | (cq_data[95:64] != tracker_length);

  // response stage
  typedef enum logic [1:0] {
    RESPONSE_EMPTY,
    RESPONSE_POINTER,
    RESPONSE_WAIT,
    RESPONSE_EMIT
  } response_state_t;

  response_state_t response_state;
  logic            stray;
  logic            completion_offer;
  logic            take_completion;
  logic            take_reject;
  logic            prefer_reject;
  logic            response_load;
  logic            response_orphan;
  logic            response_done;
  logic            free_pending;
  logic            free_room;
  logic            response_clk;
  logic            result_clk;
  logic            free_clk;

  assign stray = (lookup_state == LOOKUP_READY) & ~tracker_in_use;
  assign completion_offer = (lookup_state == LOOKUP_READY) & tracker_in_use;

  // rejects and completions take turns when both wait
  always_comb begin
    take_completion = 1'b0;
    take_reject = 1'b0;
    if (response_state == RESPONSE_EMPTY) begin
      if (completion_offer & rej_valid) begin
        take_reject = prefer_reject;
        take_completion = ~prefer_reject;
      end else begin
        take_reject = rej_valid;
        take_completion = completion_offer;
      end
    end
  end

  assign response_load = take_completion | take_reject;
  assign rej_ready = take_reject;
  assign cq_ready = take_completion | stray;
  assign cnt_stray = stray;

  // a response leaves when the transmit queue takes it, and its tag is then
  // handed to the free register, so the next completion can start meanwhile
  assign free_room = rsp_reject | ~free_pending;
  assign rsp_valid = (response_state == RESPONSE_EMIT) & ~response_orphan & free_room;
  assign response_done = (response_state == RESPONSE_EMIT) & free_room & (response_orphan | rsp_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_state <= LOOKUP_IDLE;
      drained <= 1'b0;
      response_state <= RESPONSE_EMPTY;
      prefer_reject <= 1'b0;
      free_pending <= 1'b0;
    end else begin
      drained <= cq_valid & ~cq_ready & cpl_clear;

      case (lookup_state)
        LOOKUP_IDLE:
          if (trk_req_valid & trk_req_ready)
            lookup_state <= LOOKUP_WAIT;
        LOOKUP_WAIT:
          if (trk_rsp_valid)
            lookup_state <= LOOKUP_READY;
        default:
          if (stray | take_completion)
            lookup_state <= LOOKUP_IDLE;
      endcase

      case (response_state)
        RESPONSE_EMPTY:
          if (response_load)
            response_state <= RESPONSE_POINTER;
        RESPONSE_POINTER:
          if (ptr_cpl_ready)
            response_state <= RESPONSE_WAIT;
        RESPONSE_WAIT:
          if (ptr_res_valid)
            response_state <= RESPONSE_EMIT;
        default:
          if (response_done)
            response_state <= RESPONSE_EMPTY;
      endcase

      if (completion_offer & rej_valid & (response_state == RESPONSE_EMPTY))
        prefer_reject <= ~prefer_reject;

      if (response_done & ~rsp_reject)
        free_pending <= 1'b1;
      else if (free_ready)
        free_pending <= 1'b0;
    end
  end

  // response fields
  logic [1:0]  response_port;
  logic [23:0] response_sid;
  logic [15:0] response_oxid;
  logic [7:0]  response_tag;
  logic        response_reject;
  logic        response_forced;
  logic [31:0] response_length;
  logic [31:0] response_dw0;
  logic [31:0] response_dw1;
  logic [6:0]  response_queue;
  logic [15:0] response_cid;
  logic [14:0] response_status;
  logic        result_extended;
  logic [31:0] result_rsn;
  logic [9:0]  result_head;
  logic        result_phase;

  tqe_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_reject <= take_reject;
    if (take_reject) begin
      response_port <= rej_port;
      response_sid <= rej_sid;
      response_oxid <= rej_oxid;
      response_queue <= rej_queue;
      response_cid <= rej_cid;
      response_orphan <= 1'b0;
      response_forced <= 1'b1;
      response_length <= 32'd0;
      response_dw0 <= 32'd0;
      response_dw1 <= 32'd0;
      response_status <= STATUS_COMMAND_INTERRUPTED;
    end else begin
      response_port <= tracker_port;
      response_sid <= tracker_sid;
      response_oxid <= tracker_oxid;
      response_queue <= tracker_queue;
      response_cid <= tracker_cid;
      response_orphan <= tracker_orphan;
      response_forced <= completion_forced;
      response_length <= cq_data[95:64];
      response_dw0 <= cq_data[31:0];
      response_dw1 <= cq_data[63:32];
      response_status <= completion_status;
    end
    response_tag <= cq_data[103:96];
  end

  tqe_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (ptr_res_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_extended <= ptr_res_extended;
    result_rsn <= ptr_res_rsn;
    result_head <= ptr_res_head;
    result_phase <= ptr_res_phase;
  end

  assign ptr_cpl_valid = response_state == RESPONSE_POINTER;
  assign ptr_cpl_queue = response_queue;
  assign ptr_cpl_forced = response_forced;

  assign rsp_port = response_port;
  assign rsp_sid = response_sid;
  assign rsp_oxid = response_oxid;
  assign rsp_tag = response_tag;
  assign rsp_reject = response_reject;
  assign rsp_extended = result_extended;
  assign rsp_rsn = result_rsn;
  assign rsp_length = response_length;
  assign rsp_dw0 = response_dw0;
  assign rsp_dw1 = response_dw1;
  assign rsp_head = result_head;
  assign rsp_queue = response_queue;
  assign rsp_cid = response_cid;
  assign rsp_phase = result_phase;
  assign rsp_status = response_status;

  // tag free, after the response is queued or dropped
  tqe_clock_gate u_free_gate (
    .clk     (clk),
    .enable  (response_done & ~rsp_reject),
    .scan_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk) begin
    free_tag <= response_tag;
  end

  assign free_valid = free_pending;

  // The tracker holds an abort lookup back while this builder holds its tag,
  // from the tracker request for the completion until the tag is freed, so
  // that a response read first has been queued and its tag freed when the
  // abort reads. Registered, hence the request is counted as well.
  logic lookup_hold;
  logic response_hold;
  logic free_hold;

  assign lookup_hold = ((lookup_state != LOOKUP_IDLE) | trk_req_valid) & (cq_data[103:96] == abts_tag);
  assign response_hold = (response_state != RESPONSE_EMPTY) & ~response_reject & (response_tag == abts_tag);
  assign free_hold = free_pending & (free_tag == abts_tag);

  always_ff @(posedge clk) begin
    if (rst)
      abts_hold <= 1'b0;
    else
      abts_hold <= lookup_hold | response_hold | free_hold;
  end

endmodule
