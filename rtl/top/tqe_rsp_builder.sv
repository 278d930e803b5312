module tqe_rsp_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] cq_data,
  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic [7:0]   cq_next_tag,
  input  logic         cq_next_valid,
  input  logic         cq_next_fresh,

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
  logic [3:0] busy;

  always_comb begin
    stale_any = 1'b0;
    seq_match = 1'b0;
    for (int port = 0; port < 4; port++) begin
      stale_any = stale_any | (stale[port] != 9'd0);
      seq_match = seq_match | ((pending[port] != 9'd0) & port_open[port] & txr_room[port] & (cq_data[111:104] == next_serve[port]));
    end
  end

  // lookup: the completion at the buffer head and its tracker row
  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_WAIT,
    LOOKUP_READY
  } lookup_state_t;

  lookup_state_t lookup_state;
  lookup_state_t ahead_state;
  logic          check_head;
  logic          drained_head;
  logic          drained_next;
  logic          read_wanted;
  logic          head_request;
  logic          ahead_request;
  logic          head_arrival;
  logic          ahead_arrival;
  logic          ahead_ready;
  logic          lookup_down;
  logic          ahead_down;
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
  //
  // Once the head's read has been asked for, the check and the read turn to
  // the new completion behind it. Its row stays in the tracker's response
  // register, which no other read changes, until the head leaves and the
  // row is copied here.
  assign check_head = lookup_state == LOOKUP_IDLE;
  assign cpl_tag = check_head ? cq_data[103:96] : cq_next_tag;
  assign read_wanted = head_fresh ? drained_head : head_returned & (seq_match | stale_any);
  assign head_request = check_head & cq_valid & ~head_stashed & read_wanted;
  assign ahead_request = ~check_head & (ahead_state == LOOKUP_IDLE) & cq_next_valid & cq_next_fresh & drained_next;
  assign trk_req_valid = head_request | ahead_request;
  assign trk_req_tag = cpl_tag;

  assign head_arrival = trk_rsp_valid & (lookup_state == LOOKUP_WAIT);
  assign ahead_arrival = trk_rsp_valid & (lookup_state != LOOKUP_WAIT);
  assign ahead_ready = (ahead_state == LOOKUP_READY) | ahead_arrival;

  tqe_clock_gate u_tracker_gate (
    .clk     (clk),
    .enable  (head_arrival | (cq_ready & ahead_ready)),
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
  logic completion_old;
  logic completion_down;
  logic completion_drop;
  logic completion_live;
  logic completion_serve;
  logic completion_cancel;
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

  // A completion set aside from before its port's last reset is dropped.
  // The buffer keeps its order, so while a port has such entries left none
  // of its later ones has reached the head. One of the port's current
  // entries whose tag an abort has orphaned since is still taken in its
  // turn, and makes its head update without a response.
  assign stray = head_looked & ~tracker_in_use;
  assign completion_old = lookup_down | ~port_open[tracker_port] | (stale[tracker_port] != 9'd0);
  assign completion_down = head_fresh ? tracker_orphan | lookup_down | ~port_open[tracker_port] : completion_old;
  assign completion_drop = head_looked & tracker_in_use & completion_down;
  assign completion_live = head_looked & tracker_in_use & ~completion_down & ~busy[tracker_port];
  assign completion_serve = completion_live & txr_room[tracker_port]
                          & (head_fresh ? pending[tracker_port] == 9'd0
                                        : (pending[tracker_port] != 9'd0) & (head_seq == next_serve[tracker_port]));
  assign completion_cancel = completion_serve & head_returned & tracker_orphan;
  assign completion_defer = completion_live & head_fresh & ~completion_serve;
  assign completion_rotate = completion_live & head_returned & ~completion_serve;

  // a reject set aside before its port's last reset has another life count
  // and lies outside the port's order window
  logic [7:0] ring_distance;

  assign ring_distance = head_seq - next_serve[head_port];
  assign ring_down = head_direct & head_reject
                   & ((head_life != life[head_port]) | ~port_open[head_port] | ({1'b0, ring_distance} >= pending[head_port]));
  assign ring_serve = head_direct & head_reject & ~ring_down & ~busy[head_port] & txr_room[head_port]
                    & (pending[head_port] != 9'd0) & (head_seq == next_serve[head_port]);
  assign ring_rotate = head_direct & head_reject & ~ring_down & ~busy[head_port] & ~ring_serve;
  assign head_skip = head_direct & head_returned;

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
  assign reject_offer = rej_valid & ~reject_stashed & ~(busy[rej_port] & ~reject_down)
                      & (reject_defer ? ~stash_valid & cq_room : stage_free);

  // response slots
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
  logic            response_done;
  logic            free_pending;
  logic            free_room;
  logic            free_clk;

  // Two slots, loaded, granted their completion update and emptied in
  // order. A port has at most one slot, since its transmit queue reserves
  // one response at a time, so a head or reject of a port with a slot
  // waits here rather than being set aside.
  logic       slot_valid [2];
  logic       slot_asked [2];
  logic       slot_result [2];
  logic       slot_orphan [2];
  logic       load_index;
  logic       ask_index;
  logic       result_index;
  logic       emit_index;
  logic       emit_ready;

  assign stage_free = ~slot_valid[load_index];

  // the head and a reject take turns when both can go
  assign take_head = head_offer & ~(reject_offer & prefer_reject);
  assign take_reject = reject_offer & ~(head_offer & ~prefer_reject);

  assign load_head = take_head & head_stage;
  assign load_reject = take_reject & ~reject_defer;
  assign response_load = load_head | load_reject;
  assign orphan_load = load_head ? completion_drop | completion_cancel | ring_down : reject_down;
  assign stash_load = (take_head & head_stash) | (take_reject & reject_defer);

  assign cq_ready = (take_head & (stray | head_stage)) | (head_stashed & back_ready);
  assign rej_ready = take_reject;
  assign cnt_stray = take_head & stray;

  // a transmit slot is reserved for every response that will be sent
  assign reserve = (take_head & ((completion_serve & ~completion_cancel) | ring_serve)) | (take_reject & reject_serve);
  assign reserve_port = take_reject ? rej_port : head_port;
  assign txr_reserve = reserve ? 4'(1) << reserve_port : 4'b0000;

  // a response leaves when the transmit queue takes it, and its tag is then
  // handed to the free register, so the next completion can start meanwhile
  assign free_room = rsp_reject | ~free_pending;
  assign emit_ready = slot_valid[emit_index] & slot_result[emit_index] & free_room;
  assign rsp_valid = emit_ready & ~slot_orphan[emit_index];
  assign response_done = emit_ready & (slot_orphan[emit_index] | rsp_ready);

  assign ptr_cpl_valid = slot_valid[ask_index] & ~slot_asked[ask_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_state <= LOOKUP_IDLE;
      ahead_state <= LOOKUP_IDLE;
      drained_head <= 1'b0;
      drained_next <= 1'b0;
      prefer_reject <= 1'b0;
      free_pending <= 1'b0;
      stash_valid <= 1'b0;
      load_index <= 1'b0;
      ask_index <= 1'b0;
      result_index <= 1'b0;
      emit_index <= 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid[slot] <= 1'b0;
        slot_asked[slot] <= 1'b0;
        slot_result[slot] <= 1'b0;
      end
    end else begin
      drained_head <= cq_valid & ~cq_ready & check_head & cpl_clear;
      drained_next <= cq_next_valid & ~cq_ready & ~check_head & (ahead_state == LOOKUP_IDLE) & cpl_clear;

      // the next completion's read becomes the head's when the head leaves
      if (cq_ready) begin
        ahead_state <= LOOKUP_IDLE;
        if (ahead_ready)
          lookup_state <= LOOKUP_READY;
        else if ((ahead_state == LOOKUP_WAIT) | (ahead_request & trk_req_ready))
          lookup_state <= LOOKUP_WAIT;
        else
          lookup_state <= LOOKUP_IDLE;
      end else begin
        case (lookup_state)
          LOOKUP_IDLE:
            if (head_request & trk_req_ready)
              lookup_state <= LOOKUP_WAIT;
          LOOKUP_WAIT:
            if (trk_rsp_valid)
              lookup_state <= LOOKUP_READY;
          default:
            lookup_state <= LOOKUP_READY;
        endcase
        case (ahead_state)
          LOOKUP_IDLE:
            if (ahead_request & trk_req_ready)
              ahead_state <= LOOKUP_WAIT;
          LOOKUP_WAIT:
            if (ahead_arrival)
              ahead_state <= LOOKUP_READY;
          default:
            ahead_state <= LOOKUP_READY;
        endcase
      end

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

      if (response_load) begin
        slot_valid[load_index] <= 1'b1;
        load_index <= ~load_index;
      end
      if (ptr_cpl_valid & ptr_cpl_ready) begin
        slot_asked[ask_index] <= 1'b1;
        ask_index <= ~ask_index;
      end
      if (ptr_res_valid) begin
        slot_result[result_index] <= 1'b1;
        result_index <= ~result_index;
      end
      if (response_done) begin
        slot_valid[emit_index] <= 1'b0;
        slot_asked[emit_index] <= 1'b0;
        slot_result[emit_index] <= 1'b0;
        emit_index <= ~emit_index;
      end
    end
  end

  // A row, reject or response of a port is dropped once the port has been
  // down in any cycle while it is held here, even if the port is up again.
  always_ff @(posedge clk) begin
    if (cq_ready)
      lookup_down <= (ahead_state == LOOKUP_READY) & (ahead_down | ~port_open[trk_rsp_port]);
    else if (head_arrival)
      lookup_down <= 1'b0;
    else if (head_looked & ~port_open[tracker_port])
      lookup_down <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (ahead_arrival)
      ahead_down <= 1'b0;
    else if ((ahead_state == LOOKUP_READY) & ~port_open[trk_rsp_port])
      ahead_down <= 1'b1;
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

  // entry written back to the buffer; a reject is the builder's from the
  // cycle it is taken, so its fields are held here until the write-back
  logic        stash_clk;
  logic [23:0] stash_top;
  logic [7:0]  stash_seq;
  logic [2:0]  stash_life;
  logic [1:0]  stash_port;
  logic [23:0] stash_sid;
  logic [15:0] stash_oxid;
  logic [6:0]  stash_queue;
  logic [15:0] stash_cid;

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
    stash_port <= rej_port;
    stash_sid <= rej_sid;
    stash_oxid <= rej_oxid;
    stash_queue <= rej_queue;
    stash_cid <= rej_cid;
  end

  assign back_valid = stash_valid;
  assign back_new = stash_reject;
  assign back_data = stash_reject ? {23'd0, 1'b1, 28'd0, stash_life, stash_seq, stash_port, stash_cid, stash_queue, stash_oxid, stash_sid}
                                  : {stash_top, cq_data[103:0]};

  // slot fields
  typedef struct packed {
    logic [1:0]  port;
    logic [23:0] sid;
    logic [15:0] oxid;
    logic [7:0]  tag;
    logic        reject;
    logic        forced;
    logic [31:0] length;
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [6:0]  queue;
    logic [15:0] cid;
    logic [14:0] status;
  } response_t;

  typedef struct packed {
    logic        extended;
    logic [31:0] rsn;
    logic [9:0]  head;
    logic        phase;
  } result_t;

  response_t load_fields;
  response_t response [2];
  result_t   result [2];

  always_comb begin
    load_fields.reject = load_reject | head_reject;
    load_fields.tag = cq_data[103:96];
    if (load_reject) begin
      load_fields.port = rej_port;
      load_fields.sid = rej_sid;
      load_fields.oxid = rej_oxid;
      load_fields.queue = rej_queue;
      load_fields.cid = rej_cid;
    end else if (head_reject) begin
      load_fields.port = cq_data[64:63];
      load_fields.sid = cq_data[23:0];
      load_fields.oxid = cq_data[39:24];
      load_fields.queue = cq_data[46:40];
      load_fields.cid = cq_data[62:47];
    end else begin
      load_fields.port = tracker_port;
      load_fields.sid = tracker_sid;
      load_fields.oxid = tracker_oxid;
      load_fields.queue = tracker_queue;
      load_fields.cid = tracker_cid;
    end
    if (load_reject | head_reject) begin
      load_fields.forced = 1'b1;
      load_fields.length = 32'd0;
      load_fields.dw0 = 32'd0;
      load_fields.dw1 = 32'd0;
      load_fields.status = STATUS_COMMAND_INTERRUPTED;
    end else begin
      load_fields.forced = completion_forced;
      load_fields.length = cq_data[95:64];
      load_fields.dw0 = cq_data[31:0];
      load_fields.dw1 = cq_data[63:32];
      load_fields.status = completion_status;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic      response_clk;
    logic      result_clk;
    logic      orphan;
    response_t fields;
    result_t   outcome;

    tqe_clock_gate u_response_gate (
      .clk     (clk),
      .enable  (response_load & (load_index == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (response_clk)
    );

    always_ff @(posedge response_clk) begin
      fields <= load_fields;
    end

    always_ff @(posedge clk) begin
      if (response_load & (load_index == 1'(slot)))
        orphan <= orphan_load;
      else if (slot_valid[slot] & ~port_open[fields.port])
        orphan <= 1'b1;
    end

    tqe_clock_gate u_result_gate (
      .clk     (clk),
      .enable  (ptr_res_valid & (result_index == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      outcome.extended <= ptr_res_extended;
      outcome.rsn <= ptr_res_rsn;
      outcome.head <= ptr_res_head;
      outcome.phase <= ptr_res_phase;
    end

    assign response[slot] = fields;
    assign result[slot] = outcome;
    assign slot_orphan[slot] = orphan;
  end

  always_comb begin
    busy = 4'b0000;
    for (int slot = 0; slot < 2; slot++)
      if (slot_valid[slot])
        busy = busy | (4'(1) << response[slot].port);
  end

  assign ptr_cpl_queue = response[ask_index].queue;
  assign ptr_cpl_forced = response[ask_index].forced;

  assign rsp_port = response[emit_index].port;
  assign rsp_sid = response[emit_index].sid;
  assign rsp_oxid = response[emit_index].oxid;
  assign rsp_tag = response[emit_index].tag;
  assign rsp_reject = response[emit_index].reject;
  assign rsp_extended = result[emit_index].extended;
  assign rsp_rsn = result[emit_index].rsn;
  assign rsp_length = response[emit_index].length;
  assign rsp_dw0 = response[emit_index].dw0;
  assign rsp_dw1 = response[emit_index].dw1;
  assign rsp_head = result[emit_index].head;
  assign rsp_queue = response[emit_index].queue;
  assign rsp_cid = response[emit_index].cid;
  assign rsp_phase = result[emit_index].phase;
  assign rsp_status = response[emit_index].status;

  // tag free, after the response is queued or dropped
  tqe_clock_gate u_free_gate (
    .clk     (clk),
    .enable  (response_done & ~rsp_reject),
    .scan_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk) begin
    free_tag <= rsp_tag;
  end

  assign free_valid = free_pending;

  // The tracker holds an abort lookup back while this builder holds its tag,
  // from the tracker request for the completion until the tag is freed, so
  // that a response read first has been queued and its tag freed when the
  // abort reads. Registered, hence the request is counted as well. A
  // completion set aside does not hold its tag, since its row is read again
  // when it is taken up.
  logic lookup_hold;
  logic ahead_hold;
  logic request_hold;
  logic response_hold;
  logic free_hold;

  assign lookup_hold = (lookup_state != LOOKUP_IDLE) & (cq_data[103:96] == abts_tag);
  assign ahead_hold = (ahead_state != LOOKUP_IDLE) & (cq_next_tag == abts_tag);
  assign request_hold = trk_req_valid & (trk_req_tag == abts_tag);
  assign free_hold = free_pending & (free_tag == abts_tag);

  always_comb begin
    response_hold = 1'b0;
    for (int slot = 0; slot < 2; slot++)
      response_hold = response_hold | (slot_valid[slot] & ~response[slot].reject & (response[slot].tag == abts_tag));
  end

  always_ff @(posedge clk) begin
    if (rst)
      abts_hold <= 1'b0;
    else
      abts_hold <= lookup_hold | ahead_hold | request_hold | response_hold | free_hold;
  end

endmodule
