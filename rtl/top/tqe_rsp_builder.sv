module tqe_rsp_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] cq_data,
  input  logic         cq_valid,
  output logic         cq_ready,

  output logic [127:0] back_data,
  output logic         back_valid,
  output logic         back_new,
  input  logic         back_ready,
  input  logic         cq_room,

  input  logic [3:0]   port_open,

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

  input  logic [3:0]   txr_room,
  output logic [3:0]   txr_reserve,

  output logic         free_valid,
  input  logic         free_ready,
  output logic [7:0]   free_tag,

  output logic [7:0]   cpl_tag,
  input  logic         cpl_clear,

  input  logic [7:0]   abts_tag,
  input  logic [1:0]   abts_port,
  output logic         abts_hold,

  output logic         cnt_stray
);

  localparam logic [14:0] STATUS_DATA_TRANSFER_ERROR = 15'h0004;
  localparam logic [14:0] STATUS_COMMAND_INTERRUPTED = 15'h0021;

  // Entries that come back from this builder are marked in the bits the
  // back-end's completion leaves unused (the buffer clears them on entry).
  // A completion set aside carries its final status, bit 112 and its place
  // in its port's order in bits 111 to 104. A reject set aside carries bit
  // 104 and its fields in the low bits.
  logic       head_fresh;
  logic       head_returned;
  logic       head_reject;
  logic [7:0] head_seq;
  logic [1:0] head_port;
  logic [2:0] head_life;

  assign head_fresh = ~cq_data[112] & ~cq_data[104];
  assign head_returned = cq_data[112];
  assign head_reject = ~cq_data[112] & cq_data[104];
  assign head_seq = head_reject ? cq_data[72:65] : cq_data[111:104];
  assign head_life = cq_data[75:73];

  // order of the entries set aside, per port
  logic [7:0] next_defer [4];
  logic [7:0] next_serve [4];
  logic [8:0] pending [4];
  logic [8:0] stale [4];
  logic [2:0] life [4];
  logic [3:0] open_was;
  logic       stale_any;
  logic       seq_match;

  always_comb begin
    stale_any = 1'b0;
    seq_match = 1'b0;
    for (int port = 0; port < 4; port++) begin
      stale_any = stale_any | (stale[port] != 9'd0);
      seq_match = seq_match | ((pending[port] != 9'd0) & port_open[port] & txr_room[port] & (cq_data[111:104] == next_serve[port]));
    end
  end

  // response stage state
  typedef enum logic [1:0] {
    RESPONSE_EMPTY,
    RESPONSE_POINTER,
    RESPONSE_WAIT,
    RESPONSE_EMIT
  } response_state_t;

  response_state_t response_state;

  // lookup: the completion at the buffer head and its tracker row
  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_WAIT,
    LOOKUP_READY
  } lookup_state_t;

  lookup_state_t lookup_state;
  logic          drained;
  logic          read_wanted;
  logic          lookup_down;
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
  logic          stash_valid;
  logic          stash_reject;
  logic          head_stashed;
  logic          reject_stashed;

  assign head_stashed = stash_valid & ~stash_reject;
  assign reject_stashed = stash_valid & stash_reject;

  // A new completion's row is read only once no port forwards a data frame
  // of its tag, so that an error at the frame's end is in the row. The check
  // is registered, and taken again for every new completion. A completion
  // that comes back is read again only when it may be sent now, or while a
  // port still has entries from before its reset.
  assign cpl_tag = cq_data[103:96];
  assign read_wanted = head_fresh ? drained : head_returned & (seq_match | stale_any);
  assign trk_req_valid = (lookup_state == LOOKUP_IDLE) & cq_valid & ~head_stashed & read_wanted;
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
  assign completion_status = head_returned ? backend_status
                           : (tracker_failed & (backend_status == 15'd0)) ? STATUS_DATA_TRANSFER_ERROR : backend_status;
  assign completion_forced = (completion_status != 15'd0)
                           | (cq_data[63:0] != 64'd0)
                           | tracker_ext
                           | (cq_data[95:64] != tracker_length);

  // what becomes of the entry at the head
  logic head_looked;
  logic head_direct;
  logic stray;
  logic completion_down;
  logic completion_drop;
  logic completion_live;
  logic completion_serve;
  logic completion_defer;
  logic completion_rotate;
  logic ring_down;
  logic ring_serve;
  logic ring_rotate;
  logic head_skip;
  logic head_stage;
  logic head_stash;
  logic head_offer;
  logic stage_free;

  assign head_looked = lookup_state == LOOKUP_READY;
  assign head_direct = (lookup_state == LOOKUP_IDLE) & cq_valid & (head_reject | (head_returned & ~read_wanted));
  assign head_port = head_reject ? cq_data[64:63] : tracker_port;

  assign stray = head_looked & ~tracker_in_use;
  assign completion_down = tracker_orphan | lookup_down | ~port_open[tracker_port];
  assign completion_drop = head_looked & tracker_in_use & completion_down;
  assign completion_live = head_looked & tracker_in_use & ~completion_down;
  assign completion_serve = completion_live & txr_room[tracker_port]
                          & (head_fresh ? pending[tracker_port] == 9'd0
                                        : (pending[tracker_port] != 9'd0) & (head_seq == next_serve[tracker_port]));
  assign completion_defer = completion_live & head_fresh & ~completion_serve;
  assign completion_rotate = completion_live & head_returned & ~completion_serve;

  // a reject set aside before its port's last reset has another life count
  // and lies outside the port's order window
  logic [7:0] ring_distance;

  assign ring_distance = head_seq - next_serve[head_port];
  assign ring_down = head_direct & head_reject
                   & ((head_life != life[head_port]) | ~port_open[head_port] | ({1'b0, ring_distance} >= pending[head_port]));
  assign ring_serve = head_direct & head_reject & ~ring_down & txr_room[head_port]
                    & (pending[head_port] != 9'd0) & (head_seq == next_serve[head_port]);
  assign ring_rotate = head_direct & head_reject & ~ring_down & ~ring_serve;
  assign head_skip = head_direct & head_returned;

  assign stage_free = response_state == RESPONSE_EMPTY;
  assign head_stage = completion_serve | completion_drop | ring_serve | ring_down;
  assign head_stash = completion_defer | completion_rotate | ring_rotate | head_skip;
  assign head_offer = ~head_stashed & (stray | (head_stage & stage_free) | (head_stash & ~stash_valid));

  // what becomes of a new reject
  logic reject_down_seen;
  logic reject_down;
  logic reject_serve;
  logic reject_defer;
  logic reject_offer;

  assign reject_down = ~port_open[rej_port] | reject_down_seen;
  assign reject_serve = ~reject_down & (pending[rej_port] == 9'd0) & txr_room[rej_port];
  assign reject_defer = ~reject_down & ~reject_serve;
  assign reject_offer = rej_valid & ~reject_stashed & (reject_defer ? ~stash_valid & cq_room : stage_free);

  // response stage
  logic            take_head;
  logic            take_reject;
  logic            prefer_reject;
  logic            load_head;
  logic            load_reject;
  logic            response_load;
  logic            orphan_load;
  logic            stash_load;
  logic            reserve;
  logic [1:0]      reserve_port;
  logic            response_orphan;
  logic            response_done;
  logic            free_pending;
  logic            free_room;
  logic            response_clk;
  logic            result_clk;
  logic            free_clk;

  // the head and a reject take turns when both can go
  assign take_head = head_offer & ~(reject_offer & prefer_reject);
  assign take_reject = reject_offer & ~(head_offer & ~prefer_reject);

  assign load_head = take_head & head_stage;
  assign load_reject = take_reject & ~reject_defer;
  assign response_load = load_head | load_reject;
  assign orphan_load = load_head ? completion_drop | ring_down : reject_down;
  assign stash_load = (take_head & head_stash) | (take_reject & reject_defer);

  assign cq_ready = (take_head & (stray | head_stage)) | (head_stashed & back_ready);
  assign rej_ready = load_reject | (reject_stashed & back_ready);
  assign cnt_stray = take_head & stray;

  // a transmit slot is reserved for every response that will be sent
  assign reserve = (take_head & (completion_serve | ring_serve)) | (take_reject & reject_serve);
  assign reserve_port = take_reject ? rej_port : head_port;
  assign txr_reserve = reserve ? 4'(1) << reserve_port : 4'b0000;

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
      stash_valid <= 1'b0;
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
          if (cq_ready)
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

      if (head_offer & reject_offer)
        prefer_reject <= ~prefer_reject;

      if (response_done & ~rsp_reject)
        free_pending <= 1'b1;
      else if (free_ready)
        free_pending <= 1'b0;

      if (stash_load)
        stash_valid <= 1'b1;
      else if (back_ready)
        stash_valid <= 1'b0;
    end
  end

  // A row, reject or response of a port is dropped once the port has been
  // down in any cycle while it is held here, even if the port is up again.
  always_ff @(posedge clk) begin
    if (trk_rsp_valid)
      lookup_down <= 1'b0;
    else if (head_looked & ~port_open[tracker_port])
      lookup_down <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      reject_down_seen <= 1'b0;
    else if (rej_ready)
      reject_down_seen <= 1'b0;
    else if (rej_valid & ~port_open[rej_port])
      reject_down_seen <= 1'b1;
  end

  // order bookkeeping; a port that goes down turns its entries stale
  logic [3:0] defer_port;
  logic [3:0] serve_port;
  logic [3:0] drop_port;
  logic [1:0] defer_select;

  assign defer_select = take_reject ? rej_port : tracker_port;
  assign defer_port = ((take_head & completion_defer) | (take_reject & reject_defer)) ? 4'(1) << defer_select : 4'b0000;
  assign serve_port = (take_head & ((completion_serve & head_returned) | ring_serve)) ? 4'(1) << head_port : 4'b0000;
  assign drop_port = (take_head & ((completion_drop & head_returned) | ring_down)) ? 4'(1) << head_port : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_was <= 4'b0000;
      for (int port = 0; port < 4; port++) begin
        life[port] <= 3'd0;
        next_defer[port] <= 8'd0;
        next_serve[port] <= 8'd0;
        pending[port] <= 9'd0;
        stale[port] <= 9'd0;
      end
    end else begin
      open_was <= port_open;
      for (int port = 0; port < 4; port++) begin
        life[port] <= life[port] + {2'd0, open_was[port] & ~port_open[port]};
        if (~port_open[port]) begin
          pending[port] <= 9'd0;
          stale[port] <= stale[port] + pending[port] - 9'(drop_port[port]);
          next_serve[port] <= next_defer[port];
        end else begin
          pending[port] <= pending[port] + 9'(defer_port[port]) - 9'(serve_port[port]);
          if (stale[port] != 9'd0)
            stale[port] <= stale[port] - 9'(drop_port[port]);
          next_defer[port] <= next_defer[port] + 8'(defer_port[port]);
          next_serve[port] <= next_serve[port] + 8'(serve_port[port]);
        end
      end
    end
  end

  // entry written back to the buffer
  logic        stash_clk;
  logic [23:0] stash_top;
  logic [7:0]  stash_seq;
  logic [2:0]  stash_life;

  tqe_clock_gate u_stash_gate (
    .clk     (clk),
    .enable  (stash_load),
    .scan_en (scan_en),
    .gclk    (stash_clk)
  );

  always_ff @(posedge stash_clk) begin
    stash_reject <= take_reject;
    stash_top <= completion_defer ? {completion_status, 1'b1, next_defer[tracker_port]} : cq_data[127:104];
    stash_seq <= next_defer[rej_port];
    stash_life <= life[rej_port];
  end

  assign back_valid = stash_valid;
  assign back_new = stash_reject;
  assign back_data = stash_reject ? {23'd0, 1'b1, 28'd0, stash_life, stash_seq, rej_port, rej_cid, rej_queue, rej_oxid, rej_sid}
                                  : {stash_top, cq_data[103:0]};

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
    response_reject <= load_reject | head_reject;
    if (load_reject) begin
      response_port <= rej_port;
      response_sid <= rej_sid;
      response_oxid <= rej_oxid;
      response_queue <= rej_queue;
      response_cid <= rej_cid;
    end else if (head_reject) begin
      response_port <= cq_data[64:63];
      response_sid <= cq_data[23:0];
      response_oxid <= cq_data[39:24];
      response_queue <= cq_data[46:40];
      response_cid <= cq_data[62:47];
    end else begin
      response_port <= tracker_port;
      response_sid <= tracker_sid;
      response_oxid <= tracker_oxid;
      response_queue <= tracker_queue;
      response_cid <= tracker_cid;
    end
    if (load_reject | head_reject) begin
      response_forced <= 1'b1;
      response_length <= 32'd0;
      response_dw0 <= 32'd0;
      response_dw1 <= 32'd0;
      response_status <= STATUS_COMMAND_INTERRUPTED;
    end else begin
      response_forced <= completion_forced;
      response_length <= cq_data[95:64];
      response_dw0 <= cq_data[31:0];
      response_dw1 <= cq_data[63:32];
      response_status <= completion_status;
    end
    response_tag <= cq_data[103:96];
  end

  always_ff @(posedge clk) begin
    if (response_load)
      response_orphan <= orphan_load;
    else if (~stage_free & ~port_open[response_port])
      response_orphan <= 1'b1;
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
  // abort reads. Registered, hence the request is counted as well. The tags
  // set aside are not known one by one, so every abort of a port with
  // entries set aside waits.
  logic lookup_hold;
  logic response_hold;
  logic free_hold;
  logic aside_hold;

  assign lookup_hold = ((lookup_state != LOOKUP_IDLE) | trk_req_valid) & (cq_data[103:96] == abts_tag);
  assign response_hold = (response_state != RESPONSE_EMPTY) & ~response_reject & (response_tag == abts_tag);
  assign free_hold = free_pending & (free_tag == abts_tag);
  assign aside_hold = pending[abts_port] != 9'd0;

  always_ff @(posedge clk) begin
    if (rst)
      abts_hold <= 1'b0;
    else
      abts_hold <= lookup_hold | response_hold | free_hold | aside_hold;
  end

endmodule
