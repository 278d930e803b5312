module tqe_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // commit from the arbiter, written in this cycle
  input  logic         commit_valid,
  input  logic [7:0]   commit_tag,
  input  logic [1:0]   commit_port,
  input  logic         commit_write,
  input  logic         commit_ext,
  input  logic [23:0]  commit_sid,
  input  logic [15:0]  commit_oxid,
  input  logic [6:0]   commit_queue,
  input  logic [15:0]  commit_cid,
  input  logic [31:0]  commit_length,

  input  logic [255:0] in_use,
  input  logic [3:0]   port_link_up,

  // admission lookups of the four merge lanes
  input  logic [3:0]   look_valid,
  output logic [3:0]   look_ready,
  input  logic [31:0]  look_tag,
  input  logic [63:0]  look_oxid,
  input  logic [95:0]  look_sid,
  output logic [3:0]   look_done,
  output logic         look_admit,

  // reads of the response builder
  input  logic         trk_req_valid,
  output logic         trk_req_ready,
  input  logic [7:0]   trk_req_tag,
  output logic         trk_rsp_valid,
  output logic         trk_rsp_in_use,
  output logic         trk_rsp_failed,
  output logic         trk_rsp_orphan,
  output logic         trk_rsp_write,
  output logic         trk_rsp_ext,
  output logic [1:0]   trk_rsp_port,
  output logic [23:0]  trk_rsp_sid,
  output logic [15:0]  trk_rsp_oxid,
  output logic [6:0]   trk_rsp_queue,
  output logic [15:0]  trk_rsp_cid,
  output logic [31:0]  trk_rsp_length,

  // frames that ended with an error
  input  logic         fail_valid,
  input  logic [7:0]   fail_tag,

  // abort closing beats toward the merge
  output logic         abort_valid,
  input  logic         abort_ready,
  output logic [7:0]   abort_tag,

  // tag free check against the closing beat
  input  logic [7:0]   free_tag,
  output logic         close_hold,

  // abort lookups of the arbiter, held until answered
  input  logic         abts_valid,
  output logic         abts_ready,
  input  logic [1:0]   abts_port,
  input  logic [23:0]  abts_sid,
  input  logic [15:0]  abts_oxid,
  input  logic [7:0]   abts_tag,
  input  logic         abts_hold,
  output logic         abts_done,
  output logic         abts_match,
  output logic         abts_unable,

  // commits wait while a port is swept
  output logic [3:0]   sweep_ports
);

  localparam int SOURCES = 6;
  localparam int BUILDER = 4;
  localparam int SWEEP = 5;

  // flags per tag; in use comes from the free list, port and write sit in
  // the length row, failed means nothing while the tag is free
  logic [255:0] failed;
  logic [255:0] orphan;

  // Sweep after a port's link falls: every row is read once, and each tag in
  // use on that port becomes failed and orphaned, a write among them with one
  // abort closing beat. Commits wait while a sweep runs, and a commit to a
  // port whose link is down asks for another sweep of that port.
  logic [3:0] link_up;
  logic [3:0] link_was;
  logic [3:0] sweep_request;
  logic [3:0] sweep_start;
  logic       sweep_active;
  logic [1:0] sweep_port;
  logic [8:0] sweep_index;
  logic       sweep_wait;
  logic       sweep_read;
  logic       sweep_hit;
  logic       sweep_done;
  logic [3:0] commit_down;
  logic [SOURCES-1:0] pick;
  logic       slot_free;

  // An abort lookup takes the sweep's turn while no sweep runs, and no sweep
  // starts until the abort has marked its tag. The tag is marked one cycle
  // after its read data, so no read issues in the abort's data cycle: the
  // next read sees the mark, and data_tag still holds the aborted tag when
  // it is marked. A lookup also waits while a closing beat is pending, so
  // the one closing-beat register is never loaded twice.
  logic       abts_read;
  logic       abts_slot;
  logic       abts_data;
  logic       abts_hit;
  logic       abts_mark;
  logic       abts_busy;

  assign abts_busy = abts_slot | abts_data | abts_done;
  assign abts_read = abts_valid & ~abts_hold & ~abts_busy & ~sweep_active & ~abort_valid;

  assign commit_down = (commit_valid & ~link_up[commit_port]) ? 4'(1) << commit_port : 4'd0;
  assign sweep_start = (sweep_active | abts_busy | abts_read) ? 4'd0 : sweep_request & (~sweep_request + 1'b1);
  assign sweep_read = sweep_active & ~sweep_wait & ~sweep_index[8] & ~abort_valid;
  assign sweep_ports = sweep_request | (sweep_active ? 4'(1) << sweep_port : 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up <= 4'd0;
      link_was <= 4'd0;
      sweep_request <= 4'd0;
      sweep_active <= 1'b0;
      sweep_wait <= 1'b0;
    end else begin
      link_up <= port_link_up;
      link_was <= link_up;
      sweep_request <= (sweep_request | (link_was & ~link_up) | commit_down) & ~sweep_start;
      if (|sweep_start) begin
        sweep_active <= 1'b1;
        sweep_index <= 9'd0;
      end else if (sweep_active & sweep_index[8] & ~sweep_wait) begin
        sweep_active <= 1'b0;
      end
      if (sweep_read & pick[SWEEP] & slot_free) begin
        sweep_wait <= 1'b1;
        sweep_index <= sweep_index + 1'b1;
      end else if (sweep_done) begin
        sweep_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|sweep_start)
      sweep_port <= {sweep_start[3] | sweep_start[2], sweep_start[3] | sweep_start[1]};
  end

  // read slot, filled round robin
  logic [SOURCES-1:0] request;
  logic               slot_valid;
  logic [7:0]         slot_tag;
  logic [SOURCES-1:0] slot_source;
  logic [15:0]        slot_oxid;
  logic [23:0]        slot_sid;
  logic               issue;

  assign request = {sweep_read | abts_read, trk_req_valid, look_valid};
  assign issue = slot_valid & ~commit_valid & ~abts_data;
  assign slot_free = ~slot_valid | issue;
  assign look_ready = slot_free ? pick[3:0] : 4'b0000;
  assign trk_req_ready = slot_free & pick[BUILDER];
  assign abts_ready = slot_free & pick[SWEEP] & abts_read;

  tqe_round_robin #(
    .WIDTH (SOURCES)
  ) u_read_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .advance (slot_free),
    .pick    (pick)
  );

  logic [7:0]  pick_tag;
  logic [15:0] pick_oxid;
  logic [23:0] pick_sid;

  always_comb begin
    pick_tag = pick[BUILDER] ? trk_req_tag : 8'd0;
    if (pick[SWEEP])
      pick_tag = sweep_active ? sweep_index[7:0] : abts_tag;
    pick_oxid = pick[SWEEP] ? abts_oxid : 16'd0;
    pick_sid = pick[SWEEP] ? abts_sid : 24'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (pick[lane]) begin
        pick_tag = pick_tag | look_tag[8*lane +: 8];
        pick_oxid = pick_oxid | look_oxid[16*lane +: 16];
        pick_sid = pick_sid | look_sid[24*lane +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      slot_valid <= 1'b0;
    else if (slot_free)
      slot_valid <= |request;
  end

  logic slot_clk;

  tqe_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (slot_free & |request),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_tag <= pick_tag;
    slot_source <= pick;
    slot_oxid <= pick_oxid;
    slot_sid <= pick_sid;
  end

  // macros: a commit write wins, and a blocked read stays in the slot
  logic [63:0] row_write;
  logic [63:0] length_write;
  logic [63:0] row_read;
  logic [63:0] length_read;
  logic [7:0]  address;

  assign row_write = {commit_ext, commit_queue, commit_cid, commit_oxid, commit_sid};
  assign length_write = {29'd0, commit_port, commit_write, commit_length};
  assign address = commit_valid ? commit_tag : slot_tag;

  tqe_sram_256x64 u_row (
    .clk        (clk),
    .enable     (commit_valid | issue),
    .write      (commit_valid),
    .address    (address),
    .write_data (row_write),
    .read_data  (row_read)
  );

  tqe_sram_256x64 u_length (
    .clk        (clk),
    .enable     (commit_valid | issue),
    .write      (commit_valid),
    .address    (address),
    .write_data (length_write),
    .read_data  (length_read)
  );

  // read data cycle
  logic               data_valid;
  logic [SOURCES-1:0] data_source;
  logic [7:0]         data_tag;
  logic [15:0]        data_oxid;
  logic [23:0]        data_sid;

  always_ff @(posedge clk) begin
    if (rst)
      data_valid <= 1'b0;
    else
      data_valid <= issue;
  end

  logic data_clk;

  tqe_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_source <= slot_source;
    data_tag <= slot_tag;
    data_oxid <= slot_oxid;
    data_sid <= slot_sid;
  end

  logic       flag_in_use;
  logic       flag_failed;
  logic       flag_orphan;
  logic       flag_write;
  logic [1:0] flag_port;
  logic       row_match;
  logic [1:0] lane;

  assign flag_in_use = in_use[data_tag];
  assign flag_failed = failed[data_tag];
  assign flag_orphan = orphan[data_tag];
  assign flag_write = length_read[32];
  assign flag_port = length_read[34:33];
  assign row_match = (row_read[39:0] == {data_oxid, data_sid});

  always_comb begin
    lane = 2'd0;
    for (int index = 0; index < 4; index++)
      if (data_source[index])
        lane = lane | 2'(index);
  end

  assign sweep_done = data_valid & data_source[SWEEP] & ~abts_data;
  assign sweep_hit = sweep_done & flag_in_use & ~flag_orphan & (flag_port == sweep_port);

  // abort lookup: tag in use on the ABTS's port with its S_ID and OX_ID; only
  // a write is orphaned, any other match is refused
  assign abts_hit = abts_data & flag_in_use & row_match & (flag_port == abts_port);

  always_ff @(posedge clk) begin
    if (rst) begin
      abts_slot <= 1'b0;
      abts_data <= 1'b0;
      abts_done <= 1'b0;
      abts_mark <= 1'b0;
    end else begin
      if (abts_ready)
        abts_slot <= 1'b1;
      else if (issue)
        abts_slot <= 1'b0;
      abts_data <= abts_slot & issue;
      abts_done <= abts_data;
      abts_mark <= abts_hit & flag_write & ~flag_orphan;
    end
  end

  always_ff @(posedge clk) begin
    if (abts_data) begin
      abts_match <= abts_hit & flag_write;
      abts_unable <= abts_hit & ~flag_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      orphan <= '0;
      abort_valid <= 1'b0;
    end else begin
      if (sweep_hit)
        orphan[data_tag] <= 1'b1;
      if (abts_mark)
        orphan[data_tag] <= 1'b1;
      if (commit_valid)
        orphan[commit_tag] <= 1'b0;
      if (sweep_hit & flag_write)
        abort_valid <= 1'b1;
      else if (abort_ready)
        abort_valid <= 1'b0;
      if (abts_mark)
        abort_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_hit)
      failed[data_tag] <= 1'b1;
    if (abts_mark)
      failed[data_tag] <= 1'b1;
    if (fail_valid)
      failed[fail_tag] <= 1'b1;
    if (commit_valid)
      failed[commit_tag] <= 1'b0;
    if (sweep_hit & flag_write)
      abort_tag <= data_tag;
    if (abts_mark)
      abort_tag <= data_tag;
  end

  // A tag is not freed while its closing beat waits, nor in the cycles in
  // which a sweep or abort read of it can still set one, so that the tag is
  // never committed again ahead of that beat.
  assign close_hold = (abort_valid & (abort_tag == free_tag))
                    | (data_valid & data_source[SWEEP] & (data_tag == free_tag))
                    | (abts_mark & (data_tag == free_tag));

  always_ff @(posedge clk) begin
    if (rst) begin
      look_done <= 4'b0000;
      trk_rsp_valid <= 1'b0;
    end else begin
      look_done <= data_valid ? data_source[3:0] : 4'b0000;
      trk_rsp_valid <= data_valid & data_source[BUILDER];
    end
  end

  always_ff @(posedge clk) begin
    look_admit <= row_match & flag_in_use & flag_write & ~flag_orphan & (flag_port == lane);
  end

  logic response_clk;

  tqe_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (data_valid & data_source[BUILDER]),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    trk_rsp_in_use <= flag_in_use;
    trk_rsp_failed <= flag_in_use & flag_failed;
    trk_rsp_orphan <= flag_in_use & flag_orphan;
    trk_rsp_write <= flag_in_use & flag_write;
    trk_rsp_port <= flag_in_use ? flag_port : 2'd0;
    trk_rsp_sid <= row_read[23:0];
    trk_rsp_oxid <= row_read[39:24];
    trk_rsp_cid <= row_read[55:40];
    trk_rsp_queue <= row_read[62:56];
    trk_rsp_ext <= row_read[63];
    trk_rsp_length <= length_read[31:0];
  end

endmodule
