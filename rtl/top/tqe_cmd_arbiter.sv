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

  // the tracker is sweeping a port
  input  logic         commit_hold,

  // free list
  input  logic         tag_available,
  input  logic [7:0]   tag_next,
  output logic         tag_take,

  // commit, in the cycle after the last beat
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

  output logic         xrdy_valid,
  input  logic         xrdy_ready,
  output logic [1:0]   xrdy_port,
  output logic [23:0]  xrdy_sid,
  output logic [15:0]  xrdy_oxid,
  output logic [7:0]   xrdy_tag,
  output logic [31:0]  xrdy_length,
  output logic         xrdy_reply,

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

  // port selection, held for the five beats of one IU
  logic [3:0]   pick;
  logic [3:0]   locked;
  logic         busy;
  logic [3:0]   select;
  logic         select_valid;
  logic [127:0] select_data;
  logic         select_last;
  logic         select_error;
  logic [2:0]   beat;
  logic         room;
  logic         accept;

  tqe_round_robin #(
    .WIDTH (4)
  ) u_port_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (cmd_valid),
    .advance (~busy & accept),
    .pick    (pick)
  );

  assign select = busy ? locked : pick;
  assign select_valid = |(select & cmd_valid);

  always_comb begin
    select_data = '0;
    select_last = 1'b0;
    select_error = 1'b0;
    for (int port = 0; port < 4; port++) begin
      if (select[port]) begin
        select_data = select_data | cmd_data[128*port +: 128];
        select_last = select_last | cmd_last[port];
        select_error = select_error | cmd_error[port];
      end
    end
  end

  // An ABTS arrives as one beat with the top bit set. While an abort is
  // undecided, no other last beat is taken, neither an ABTS nor a command's,
  // so that a command taken after the abort is committed only after the
  // abort has read the tracker.
  logic       abts_beat;
  logic       abts_pending;
  logic       abts_load;

  assign abts_beat = select_data[127] & (beat == 3'd0);

  // a last beat waits until its commit can place its requests
  assign room = ~rej_valid & ~xrdy_valid & ~commit_hold;
  assign accept = ~rst & ~ptr_init_busy & select_valid & (~select_last | (room & ~abts_pending));
  assign cmd_ready = accept ? select : 4'b0000;

  logic staged;
  logic staged_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      beat <= 3'd0;
      staged <= 1'b0;
      cmd_open <= 1'b0;
    end else begin
      if (accept) begin
        busy <= ~select_last;
        beat <= select_last ? 3'd0 : beat + 3'(beat != 3'd4);
      end
      staged <= accept & select_last;
      cmd_open <= ~ptr_init_busy & room;
    end
  end

  always_ff @(posedge clk) begin
    if (~busy & accept)
      locked <= select;
    if (accept & select_last)
      staged_error <= select_error | (beat != 3'd4);
  end

  // header summary, from beat 0
  logic [1:0]  port_index;
  logic [1:0]  header_port;
  logic [23:0] header_sid;
  logic [15:0] header_oxid;
  logic [6:0]  header_queue;
  logic [15:0] header_cid;
  logic [31:0] header_length;
  logic        header_write;
  logic        header_ext;
  logic        header_transfer;
  logic        header_clk;

  always_comb begin
    port_index = 2'd0;
    for (int port = 0; port < 4; port++)
      if (select[port])
        port_index = port_index | 2'(port);
  end

  tqe_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (accept & (beat == 3'd0)),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_port <= port_index;
    header_sid <= select_data[23:0];
    header_oxid <= select_data[39:24];
    header_queue <= select_data[46:40];
    header_cid <= select_data[63:48];
    header_length <= select_data[95:64];
    header_write <= select_data[96];
    header_ext <= (select_data[105:98] == OPCODE_FABRICS) | (select_data[107:106] != 2'b00);
    header_transfer <= select_data[96] & (select_data[95:64] != 32'd0);
  end

  // submission entry quarters, from beats 1 to 4
  logic [511:0] entry;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic quarter_clk;
    logic [127:0] bits;

    tqe_clock_gate u_quarter_gate (
      .clk     (clk),
      .enable  (accept & (beat == 3'(quarter + 1))),
      .scan_en (scan_en),
      .gclk    (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      bits <= select_data;
    end

    assign entry[128*quarter +: 128] = bits;
  end

  // commit or reject
  logic good;
  logic reject;

  assign good = staged & ~staged_error;
  assign commit_valid = good & tag_available;
  assign reject = good & ~tag_available;
  assign tag_take = commit_valid;

  assign commit_tag = tag_next;
  assign commit_port = header_port;
  assign commit_write = header_write;
  assign commit_ext = header_ext;
  assign commit_sid = header_sid;
  assign commit_oxid = header_oxid;
  assign commit_queue = header_queue;
  assign commit_cid = header_cid;
  assign commit_length = header_length;
  assign commit_entry = {entry[511:32], 8'h00, tag_next, entry[15:0]};

  assign ptr_arr_valid = good;
  assign ptr_arr_queue = header_queue;

  // abort lookup and reply
  // An RX_ID of 256 or more names no tag and is rejected without a lookup.
  // A lookup is asked for one cycle after the beat, once the response
  // builder has compared its own tags with this one.
  logic       abts_take;
  logic       abts_known;
  logic       abts_start;
  logic       abts_reply;
  logic       abts_reject;
  logic       abts_refuse;
  logic [7:0] abts_rxid_high;
  logic       abts_clk;

  assign abts_take = accept & select_last & abts_beat & ~select_error;
  assign abts_known = select_data[55:48] == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      abts_pending <= 1'b0;
      abts_start <= 1'b0;
      abts_valid <= 1'b0;
      abts_reply <= 1'b0;
    end else begin
      if (abts_take)
        abts_pending <= 1'b1;
      else if (abts_load)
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
      else if (abts_load)
        abts_reply <= 1'b0;
    end
  end

  // A BA_RJT is a refusal (unable to perform) for RX_ID 0xFFFF and for a
  // matching exchange that is not a write, and otherwise a logical error.
  always_ff @(posedge clk) begin
    if (abts_take) begin
      abts_reject <= 1'b1;
      abts_refuse <= select_data[55:40] == 16'hFFFF;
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
    abts_port <= port_index;
    abts_sid <= select_data[23:0];
    abts_oxid <= select_data[39:24];
    abts_tag <= select_data[47:40];
    abts_rxid_high <= select_data[55:48];
  end

  // requests toward the response side
  logic xrdy_load;
  logic xrdy_clk;
  logic rej_clk;

  assign xrdy_load = commit_valid & header_transfer;

  // a reply takes the register in a cycle without a staged last beat
  assign abts_load = abts_reply & ~xrdy_valid & ~staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      xrdy_valid <= 1'b0;
      rej_valid <= 1'b0;
      cnt_reject <= 1'b0;
    end else begin
      if (xrdy_load)
        xrdy_valid <= 1'b1;
      else if (xrdy_ready)
        xrdy_valid <= 1'b0;
      if (abts_load)
        xrdy_valid <= 1'b1;
      if (reject)
        rej_valid <= 1'b1;
      else if (rej_ready)
        rej_valid <= 1'b0;
      cnt_reject <= reject;
    end
  end

  tqe_clock_gate u_xrdy_gate (
    .clk     (clk),
    .enable  (xrdy_load | abts_load),
    .scan_en (scan_en),
    .gclk    (xrdy_clk)
  );

  // A reply has no length, so its length field carries the refusal flag in
  // bit 9, the high byte of its RX_ID in bits 8 to 1 and the BA_RJT flag in
  // bit 0.
  always_ff @(posedge xrdy_clk) begin
    xrdy_port <= staged ? header_port : abts_port;
    xrdy_sid <= staged ? header_sid : abts_sid;
    xrdy_oxid <= staged ? header_oxid : abts_oxid;
    xrdy_tag <= staged ? tag_next : abts_tag;
    xrdy_length <= staged ? header_length : {22'd0, abts_refuse, abts_rxid_high, abts_reject};
    xrdy_reply <= ~staged;
  end

  tqe_clock_gate u_rej_gate (
    .clk     (clk),
    .enable  (reject),
    .scan_en (scan_en),
    .gclk    (rej_clk)
  );

  always_ff @(posedge rej_clk) begin
    rej_port <= header_port;
    rej_sid <= header_sid;
    rej_oxid <= header_oxid;
    rej_queue <= header_queue;
    rej_cid <= header_cid;
  end

endmodule
