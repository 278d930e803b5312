module tqe_cmd_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // command beats of the four ports, after their slices
  input  logic [3:0]   cmd_valid,
  output logic [3:0]   cmd_ready,
  input  logic [511:0] cmd_data,
  input  logic [3:0]   cmd_last,
  input  logic [3:0]   cmd_error,

  // partitions may send while this is 1
  input  logic         ptr_init_busy,
  output logic         cmd_open,

  // the tracker is sweeping a port; no beat enters and nothing is committed
  input  logic         commit_hold,

  // link state, and the link with the sweep as the transmit queues see it
  input  logic [3:0]   link_up,
  input  logic [3:0]   port_open,

  // write data of the port that is not yet looked up
  input  logic [3:0]   data_hold,

  // free list
  input  logic         tag_available,
  input  logic [7:0]   tag_next,
  output logic         tag_take,

  // commit, in the cycle after the pick
  output logic         commit_valid,
  output logic [7:0]   commit_tag,
  output logic [1:0]   commit_port,
  output logic         commit_write,
  output logic         commit_ext,
  output logic [23:0]  commit_sid,
  output logic [15:0]  commit_oxid,
  output logic [6:0]   commit_queue,
  output logic [15:0]  commit_cid,
  output logic [31:0]  commit_length,
  output logic [511:0] commit_entry,

  output logic         ptr_arr_valid,
  output logic [6:0]   ptr_arr_queue,

  output logic         rej_valid,
  input  logic         rej_ready,
  output logic [1:0]   rej_port,
  output logic [23:0]  rej_sid,
  output logic [15:0]  rej_oxid,
  output logic [6:0]   rej_queue,
  output logic [15:0]  rej_cid,

  // transfer-ready requests and abort replies, one register per port
  output logic [3:0]   xrdy_valid,
  input  logic [3:0]   xrdy_ready,
  output logic [95:0]  xrdy_sid,
  output logic [63:0]  xrdy_oxid,
  output logic [31:0]  xrdy_tag,
  output logic [127:0] xrdy_length,
  output logic [3:0]   xrdy_reply,

  // abort lookups in the tracker
  output logic         abts_valid,
  input  logic         abts_ready,
  output logic [1:0]   abts_port,
  output logic [23:0]  abts_sid,
  output logic [15:0]  abts_oxid,
  output logic [7:0]   abts_tag,
  input  logic         abts_done,
  input  logic         abts_match,
  input  logic         abts_unable,

  output logic         cnt_reject
);

  localparam logic [7:0] OPCODE_FABRICS = 8'h7F;

  // Each port assembles its IU in its own staging register, beats 0 to 3
  // there and the last beat left at the head of its slice. A whole IU or an
  // ABTS is picked round robin, and committed or taken in the next cycle.
  // No pick is made in a commit cycle, so commits are at least two cycles
  // apart and the free list has settled for each of them.
  //
  // Ports 0 and 1 share one beat bus from their slices, and ports 2 and 3
  // another. In a commit or ABTS cycle the picked port's last beat holds its
  // pair's bus; in any other cycle the pair's ports take turns to store a
  // beat on it. At line rate a port brings at most five beats, one command
  // IU of eight words, in sixteen core cycles, so a pair's bus is free in
  // more than one cycle in three.
  logic         go;
  logic [3:0]   select;
  logic         select_abts;
  logic         pick_open;
  logic [3:0]   pick;
  logic [3:0]   candidate;
  logic [3:0]   abts_shape;
  logic [3:0]   dead;
  logic         abts_pending;
  logic         rej_held;

  logic [23:0]  port_sid [4];
  logic [15:0]  port_oxid [4];
  logic [6:0]   port_queue [4];
  logic [15:0]  port_cid [4];
  logic [31:0]  port_length [4];
  logic [3:0]   port_write;
  logic [3:0]   port_ext;
  logic [3:0]   port_transfer;
  logic [383:0] port_entry [4];

  // beat buses of the port pairs
  logic [3:0]   bus_grant;
  logic [127:0] pair_beat [2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int LOW = 2 * pair;
    localparam int HIGH = 2 * pair + 1;

    logic low_wants;
    logic high_wants;
    logic high_on;
    logic turn;

    assign low_wants = cmd_valid[LOW] & ~cmd_last[LOW];
    assign high_wants = cmd_valid[HIGH] & ~cmd_last[HIGH];
    assign high_on = (go & select[HIGH]) | (~(go & select[LOW]) & high_wants & (~low_wants | turn));
    assign bus_grant[LOW] = ~high_on;
    assign bus_grant[HIGH] = high_on;
    assign pair_beat[pair] = high_on ? cmd_data[128*HIGH +: 128] : cmd_data[128*LOW +: 128];

    // The turn passes when both ports have a beat to store, which is never
    // in a commit cycle of the pair, since the picked port's head is its
    // last beat.
    always_ff @(posedge clk) begin
      if (rst)
        turn <= 1'b0;
      else if (low_wants & high_wants)
        turn <= ~high_on;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [127:0] beat_data;
    logic [2:0]   count;
    logic         bad;
    logic         stale;
    logic         down;
    logic         final_beat;
    logic         whole;
    logic         drop;
    logic         store;
    logic         chosen;
    logic         header_clk;

    assign beat_data = pair_beat[port / 2];
    assign down = ~link_up[port];
    assign final_beat = cmd_valid[port] & cmd_last[port];
    assign abts_shape[port] = (count == 3'd0) & cmd_data[128*port + 127];
    assign whole = (count == 3'd4) | abts_shape[port];
    assign chosen = go & select[port];

    // A last beat that ends no good IU or ABTS leaves at once. So does an IU
    // or ABTS that was in this register or at the slice head while its
    // port's link was down, because it came before the port's reset.
    assign drop = final_beat & (~whole | cmd_error[port] | bad | stale | down);
    assign store = cmd_valid[port] & ~cmd_last[port] & bus_grant[port];
    assign dead[port] = stale | down;

    // A write's last beat and an ABTS wait for their own port's request
    // register only. An abort taken while the register is full would stay
    // undecided, and hold every port, until that port's MAC drains.
    assign candidate[port] = final_beat & whole & ~cmd_error[port] & ~bad & ~stale & ~down & ~data_hold[port]
                           & (~xrdy_valid[port] | (~abts_shape[port] & ~port_transfer[port]));

    assign cmd_ready[port] = store | drop | chosen;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'd0;
        bad <= 1'b0;
        stale <= 1'b0;
      end else begin
        if (drop | chosen) begin
          count <= 3'd0;
          bad <= 1'b0;
        end else if (store) begin
          count <= count + 3'(count != 3'd4);
          bad <= bad | cmd_error[port] | (count == 3'd4);
        end
        stale <= ~(drop | chosen) & (stale | (down & ((count != 3'd0) | cmd_valid[port])));
      end
    end

    // header summary, from beat 0
    tqe_clock_gate u_header_gate (
      .clk     (clk),
      .enable  (store & (count == 3'd0)),
      .scan_en (scan_en),
      .gclk    (header_clk)
    );

    logic [23:0] sid;
    logic [15:0] oxid;
    logic [6:0]  queue;
    logic [15:0] cid;
    logic [31:0] length;
    logic        write;
    logic        ext;
    logic        transfer;

    always_ff @(posedge header_clk) begin
      sid <= beat_data[23:0];
      oxid <= beat_data[39:24];
      queue <= beat_data[46:40];
      cid <= beat_data[63:48];
      length <= beat_data[95:64];
      write <= beat_data[96];
      ext <= (beat_data[105:98] == OPCODE_FABRICS) | (beat_data[107:106] != 2'b00);
      transfer <= beat_data[96] & (beat_data[95:64] != 32'd0);
    end

    assign port_sid[port] = sid;
    assign port_oxid[port] = oxid;
    assign port_queue[port] = queue;
    assign port_cid[port] = cid;
    assign port_length[port] = length;
    assign port_write[port] = write;
    assign port_ext[port] = ext;
    assign port_transfer[port] = transfer;

    // entry quarters 0 to 2, from beats 1 to 3; the command identifier in
    // quarter 0 is replaced by the tag, so it is not kept
    for (genvar quarter = 0; quarter < 3; quarter++) begin : g_quarter
      localparam int LOW = (quarter == 0) ? 32 : 0;

      logic             quarter_clk;
      logic [127:LOW]   bits;

      tqe_clock_gate u_quarter_gate (
        .clk     (clk),
        .enable  (store & (count == 3'(quarter + 1))),
        .scan_en (scan_en),
        .gclk    (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        bits <= beat_data[127:LOW];
      end

      assign port_entry[port][128*quarter + LOW +: 128 - LOW] = bits;
    end

    logic [15:0] low_bits;
    logic        low_clk;

    tqe_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (store & (count == 3'd1)),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_bits <= beat_data[15:0];
    end

    assign port_entry[port][31:0] = {16'd0, low_bits};
  end

  // pick
  assign pick_open = ~rst & ~ptr_init_busy & ~go & ~rej_held & ~commit_hold & ~abts_pending;

  tqe_round_robin #(
    .WIDTH (4)
  ) u_port_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (candidate),
    .advance (pick_open),
    .pick    (pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      go <= 1'b0;
      cmd_open <= 1'b0;
    end else begin
      go <= pick_open & |candidate;
      cmd_open <= ~ptr_init_busy & ~commit_hold;
    end
  end

  always_ff @(posedge clk) begin
    select <= pick;
    select_abts <= |(pick & abts_shape);
  end

  // selected IU
  logic [127:0] select_beat;
  logic [383:0] select_entry;
  logic [23:0]  select_sid;
  logic [15:0]  select_oxid;
  logic [6:0]   select_queue;
  logic [15:0]  select_cid;
  logic [31:0]  select_length;
  logic         select_write;
  logic         select_ext;
  logic         select_transfer;
  logic         select_dead;

  always_comb begin
    select_beat = '0;
    select_entry = '0;
    select_sid = '0;
    select_oxid = '0;
    select_queue = '0;
    select_cid = '0;
    select_length = '0;
    select_write = 1'b0;
    select_ext = 1'b0;
    select_transfer = 1'b0;
    select_dead = 1'b0;
    for (int port = 0; port < 4; port++) begin
      if (select[port]) begin
        select_beat = select_beat | pair_beat[port / 2];
        select_entry = select_entry | port_entry[port];
        select_sid = select_sid | port_sid[port];
        select_oxid = select_oxid | port_oxid[port];
        select_queue = select_queue | port_queue[port];
        select_cid = select_cid | port_cid[port];
        select_length = select_length | port_length[port];
        select_write = select_write | port_write[port];
        select_ext = select_ext | port_ext[port];
        select_transfer = select_transfer | port_transfer[port];
        select_dead = select_dead | dead[port];
      end
    end
  end

  // commit or reject
  logic live;
  logic reject;
  logic abts_take;

  assign live = go & ~select_dead;
  assign commit_valid = live & ~select_abts & tag_available;
  assign reject = live & ~select_abts & ~tag_available;
  assign abts_take = live & select_abts;
  assign tag_take = commit_valid;

  assign commit_tag = tag_next;
  assign commit_port = {select[3] | select[2], select[3] | select[1]};
  assign commit_write = select_write;
  assign commit_ext = select_ext;
  assign commit_sid = select_sid;
  assign commit_oxid = select_oxid;
  assign commit_queue = select_queue;
  assign commit_cid = select_cid;
  assign commit_length = select_length;
  assign commit_entry = {select_beat, select_entry[383:32], 8'h00, tag_next, select_entry[15:0]};

  // A reject counts as an arrival when the response builder takes it, so a
  // reject dropped with its port's link counts as neither. No commit falls
  // in that cycle, because nothing is picked while a reject waits.
  logic rej_arrival;

  assign ptr_arr_valid = commit_valid | rej_arrival;
  assign ptr_arr_queue = rej_arrival ? rej_queue : select_queue;

  // abort lookup and reply
  // An RX_ID of 256 or more names no tag and is rejected without a lookup.
  // A lookup is asked for one cycle after the beat, once the response
  // builder has compared its own tags with this one.
  logic       abts_known;
  logic       abts_start;
  logic       abts_reply;
  logic       abts_reject;
  logic       abts_refuse;
  logic       abts_stale;
  logic       abts_dead;
  logic       abts_finish;
  logic       abts_load;
  logic [3:0] abts_target;
  logic [7:0] abts_rxid_high;
  logic       abts_clk;

  assign abts_known = select_beat[55:48] == 8'd0;
  assign abts_target = 4'b0001 << abts_port;

  // the reply waits for its port's request register, and is dropped when
  // the port has counted as down since the beat was taken
  assign abts_dead = abts_stale | ~|(abts_target & port_open);
  assign abts_finish = abts_reply & (abts_dead | ~|(abts_target & xrdy_valid));
  assign abts_load = abts_finish & ~abts_dead;

  always_ff @(posedge clk) begin
    if (rst) begin
      abts_pending <= 1'b0;
      abts_start <= 1'b0;
      abts_valid <= 1'b0;
      abts_reply <= 1'b0;
      abts_stale <= 1'b0;
    end else begin
      if (abts_take)
        abts_pending <= 1'b1;
      else if (abts_finish)
        abts_pending <= 1'b0;
      abts_start <= abts_take & abts_known;
      if (abts_start)
        abts_valid <= 1'b1;
      else if (abts_ready)
        abts_valid <= 1'b0;
      if (abts_take)
        abts_reply <= ~abts_known;
      else if (abts_done)
        abts_reply <= 1'b1;
      else if (abts_finish)
        abts_reply <= 1'b0;
      if (abts_take)
        abts_stale <= 1'b0;
      else if (abts_pending)
        abts_stale <= abts_dead;
    end
  end

  // A BA_RJT is a refusal (unable to perform) for RX_ID 0xFFFF and for a
  // matching exchange that is not a write, and otherwise a logical error.
  always_ff @(posedge clk) begin
    if (abts_take) begin
      abts_reject <= 1'b1;
      abts_refuse <= select_beat[55:40] == 16'hFFFF;
    end else if (abts_done) begin
      abts_reject <= ~abts_match;
      abts_refuse <= abts_unable;
    end
  end

  tqe_clock_gate u_abts_gate (
    .clk     (clk),
    .enable  (abts_take),
    .scan_en (scan_en),
    .gclk    (abts_clk)
  );

  always_ff @(posedge abts_clk) begin
    abts_port <= commit_port;
    abts_sid <= select_beat[23:0];
    abts_oxid <= select_beat[39:24];
    abts_tag <= select_beat[47:40];
    abts_rxid_high <= select_beat[55:48];
  end

  // request registers; one held while its port counts as down is dropped
  for (genvar port = 0; port < 4; port++) begin : g_request
    logic commit_load;
    logic reply_load;
    logic request_clk;

    assign commit_load = commit_valid & select[port] & port_transfer[port];
    assign reply_load = abts_load & abts_target[port];

    logic        valid;
    logic [23:0] sid;
    logic [15:0] oxid;
    logic [7:0]  tag;
    logic [31:0] length;
    logic        reply;

    always_ff @(posedge clk) begin
      if (rst)
        valid <= 1'b0;
      else if (~port_open[port])
        valid <= 1'b0;
      else if (commit_load | reply_load)
        valid <= 1'b1;
      else if (xrdy_ready[port])
        valid <= 1'b0;
    end

    tqe_clock_gate u_request_gate (
      .clk     (clk),
      .enable  (commit_load | reply_load),
      .scan_en (scan_en),
      .gclk    (request_clk)
    );

    // A reply has no length, so its length field carries the refusal flag
    // in bit 9, the high byte of its RX_ID in bits 8 to 1 and the BA_RJT
    // flag in bit 0.
    always_ff @(posedge request_clk) begin
      sid <= reply_load ? abts_sid : port_sid[port];
      oxid <= reply_load ? abts_oxid : port_oxid[port];
      tag <= reply_load ? abts_tag : tag_next;
      length <= reply_load ? {22'd0, abts_refuse, abts_rxid_high, abts_reject} : port_length[port];
      reply <= reply_load;
    end

    assign xrdy_valid[port] = valid;
    assign xrdy_sid[24*port +: 24] = sid;
    assign xrdy_oxid[16*port +: 16] = oxid;
    assign xrdy_tag[8*port +: 8] = tag;
    assign xrdy_length[32*port +: 32] = length;
    assign xrdy_reply[port] = reply;
  end

  // reject register, offered only while its port is open
  logic rej_open;
  logic rej_clk;

  assign rej_open = |((4'b0001 << rej_port) & port_open);
  assign rej_valid = rej_held & rej_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      rej_held <= 1'b0;
      rej_arrival <= 1'b0;
      cnt_reject <= 1'b0;
    end else begin
      if (reject)
        rej_held <= 1'b1;
      else if (rej_ready | ~rej_open)
        rej_held <= 1'b0;
      rej_arrival <= rej_valid & rej_ready;
      cnt_reject <= rej_valid & rej_ready;
    end
  end

  tqe_clock_gate u_rej_gate (
    .clk     (clk),
    .enable  (reject),
    .scan_en (scan_en),
    .gclk    (rej_clk)
  );

  always_ff @(posedge rej_clk) begin
    rej_port <= commit_port;
    rej_sid <= select_sid;
    rej_oxid <= select_oxid;
    rej_queue <= select_queue;
    rej_cid <= select_cid;
  end

endmodule
