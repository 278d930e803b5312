module tqe_top (
  input  logic           clk_core,
  input  logic           clk_p0,
  input  logic           clk_p1,
  input  logic           clk_p2,
  input  logic           clk_p3,
  input  logic           clk_reg,
  input  logic           rst_core_n,
  input  logic           rst_p0_n,
  input  logic           rst_p1_n,
  input  logic           rst_p2_n,
  input  logic           rst_p3_n,
  input  logic           rst_reg_n,

  input  logic [127:0]   p0_rx_data,
  input  logic           p0_rx_sop,
  input  logic           p0_rx_eop,
  input  logic [3:0]     p0_rx_empty,
  input  logic           p0_rx_valid,
  output logic           p0_rx_ready,

  output logic [127:0]   p0_tx_data,
  output logic           p0_tx_sop,
  output logic           p0_tx_eop,
  output logic [3:0]     p0_tx_empty,
  output logic           p0_tx_valid,
  input  logic           p0_tx_ready,

  input  logic [127:0]   p1_rx_data,
  input  logic           p1_rx_sop,
  input  logic           p1_rx_eop,
  input  logic [3:0]     p1_rx_empty,
  input  logic           p1_rx_valid,
  output logic           p1_rx_ready,

  output logic [127:0]   p1_tx_data,
  output logic           p1_tx_sop,
  output logic           p1_tx_eop,
  output logic [3:0]     p1_tx_empty,
  output logic           p1_tx_valid,
  input  logic           p1_tx_ready,

  input  logic [127:0]   p2_rx_data,
  input  logic           p2_rx_sop,
  input  logic           p2_rx_eop,
  input  logic [3:0]     p2_rx_empty,
  input  logic           p2_rx_valid,
  output logic           p2_rx_ready,

  output logic [127:0]   p2_tx_data,
  output logic           p2_tx_sop,
  output logic           p2_tx_eop,
  output logic [3:0]     p2_tx_empty,
  output logic           p2_tx_valid,
  input  logic           p2_tx_ready,

  input  logic [127:0]   p3_rx_data,
  input  logic           p3_rx_sop,
  input  logic           p3_rx_eop,
  input  logic [3:0]     p3_rx_empty,
  input  logic           p3_rx_valid,
  output logic           p3_rx_ready,

  output logic [127:0]   p3_tx_data,
  output logic           p3_tx_sop,
  output logic           p3_tx_eop,
  output logic [3:0]     p3_tx_empty,
  output logic           p3_tx_valid,
  input  logic           p3_tx_ready,

  output logic [511:0]   be_sq_data,
  output logic           be_sq_valid,
  input  logic           be_sq_ready,

  input  logic [127:0]   be_cq_data,
  input  logic           be_cq_valid,
  output logic           be_cq_ready,

  output logic [255:0]   dma_tdata,
  output logic [31:0]    dma_tkeep,
  output logic           dma_tlast,
  output logic [7:0]     dma_tid,
  output logic [32:0]    dma_tuser,
  output logic           dma_tvalid,
  input  logic           dma_tready,

  input  logic           reg_req,
  input  logic           reg_we,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  input  logic           scan_en,
  input  logic [9:0]     scan_in,
  output logic [9:0]     scan_out
);

  // resets
  logic rst;

  tqe_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst)
  );

  // partition interfaces
  logic [511:0] port_cmd_data;
  logic [3:0]   port_cmd_last;
  logic [3:0]   port_cmd_error;
  logic [3:0]   port_cmd_valid;
  logic [3:0]   port_cmd_ready;

  logic [511:0] port_wrd_data;
  logic [15:0]  port_wrd_empty;
  logic [3:0]   port_wrd_first;
  logic [3:0]   port_wrd_last;
  logic [3:0]   port_wrd_error;
  logic [31:0]  port_wrd_tag;
  logic [63:0]  port_wrd_oxid;
  logic [95:0]  port_wrd_sid;
  logic [127:0] port_wrd_offset;
  logic [3:0]   port_wrd_valid;
  logic [3:0]   port_wrd_ready;

  logic [511:0] port_txr_data;
  logic [3:0]   port_txr_last;
  logic [3:0]   port_txr_valid;
  logic [3:0]   port_txr_ready;

  logic [95:0]  port_fcid;
  logic [3:0]   port_link_up;
  logic [3:0]   port_rx_frame;
  logic [3:0]   port_crc_error;
  logic [3:0]   port_drop;
  logic [3:0]   port_tx_frame;

  tqe_port u_port0 (
    .clk_core      (clk_core),
    .clk_mac       (clk_p0),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_p0_n),
    .mac_rx_data   (p0_rx_data),
    .mac_rx_sop    (p0_rx_sop),
    .mac_rx_eop    (p0_rx_eop),
    .mac_rx_empty  (p0_rx_empty),
    .mac_rx_valid  (p0_rx_valid),
    .mac_rx_ready  (p0_rx_ready),
    .mac_tx_data   (p0_tx_data),
    .mac_tx_sop    (p0_tx_sop),
    .mac_tx_eop    (p0_tx_eop),
    .mac_tx_empty  (p0_tx_empty),
    .mac_tx_valid  (p0_tx_valid),
    .mac_tx_ready  (p0_tx_ready),
    .cmd_data      (port_cmd_data[127:0]),
    .cmd_last      (port_cmd_last[0]),
    .cmd_error     (port_cmd_error[0]),
    .cmd_valid     (port_cmd_valid[0]),
    .cmd_ready     (port_cmd_ready[0]),
    .wrd_data      (port_wrd_data[127:0]),
    .wrd_empty     (port_wrd_empty[3:0]),
    .wrd_first     (port_wrd_first[0]),
    .wrd_last      (port_wrd_last[0]),
    .wrd_error     (port_wrd_error[0]),
    .wrd_tag       (port_wrd_tag[7:0]),
    .wrd_oxid      (port_wrd_oxid[15:0]),
    .wrd_sid       (port_wrd_sid[23:0]),
    .wrd_offset    (port_wrd_offset[31:0]),
    .wrd_valid     (port_wrd_valid[0]),
    .wrd_ready     (port_wrd_ready[0]),
    .txr_data      (port_txr_data[127:0]),
    .txr_last      (port_txr_last[0]),
    .txr_valid     (port_txr_valid[0]),
    .txr_ready     (port_txr_ready[0]),
    .cfg_fcid      (port_fcid[23:0]),
    .sts_rx_frame  (port_rx_frame[0]),
    .sts_crc_error (port_crc_error[0]),
    .sts_drop      (port_drop[0]),
    .sts_tx_frame  (port_tx_frame[0]),
    .sts_link_up   (port_link_up[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  tqe_port u_port1 (
    .clk_core      (clk_core),
    .clk_mac       (clk_p1),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_p1_n),
    .mac_rx_data   (p1_rx_data),
    .mac_rx_sop    (p1_rx_sop),
    .mac_rx_eop    (p1_rx_eop),
    .mac_rx_empty  (p1_rx_empty),
    .mac_rx_valid  (p1_rx_valid),
    .mac_rx_ready  (p1_rx_ready),
    .mac_tx_data   (p1_tx_data),
    .mac_tx_sop    (p1_tx_sop),
    .mac_tx_eop    (p1_tx_eop),
    .mac_tx_empty  (p1_tx_empty),
    .mac_tx_valid  (p1_tx_valid),
    .mac_tx_ready  (p1_tx_ready),
    .cmd_data      (port_cmd_data[255:128]),
    .cmd_last      (port_cmd_last[1]),
    .cmd_error     (port_cmd_error[1]),
    .cmd_valid     (port_cmd_valid[1]),
    .cmd_ready     (port_cmd_ready[1]),
    .wrd_data      (port_wrd_data[255:128]),
    .wrd_empty     (port_wrd_empty[7:4]),
    .wrd_first     (port_wrd_first[1]),
    .wrd_last      (port_wrd_last[1]),
    .wrd_error     (port_wrd_error[1]),
    .wrd_tag       (port_wrd_tag[15:8]),
    .wrd_oxid      (port_wrd_oxid[31:16]),
    .wrd_sid       (port_wrd_sid[47:24]),
    .wrd_offset    (port_wrd_offset[63:32]),
    .wrd_valid     (port_wrd_valid[1]),
    .wrd_ready     (port_wrd_ready[1]),
    .txr_data      (port_txr_data[255:128]),
    .txr_last      (port_txr_last[1]),
    .txr_valid     (port_txr_valid[1]),
    .txr_ready     (port_txr_ready[1]),
    .cfg_fcid      (port_fcid[47:24]),
    .sts_rx_frame  (port_rx_frame[1]),
    .sts_crc_error (port_crc_error[1]),
    .sts_drop      (port_drop[1]),
    .sts_tx_frame  (port_tx_frame[1]),
    .sts_link_up   (port_link_up[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  tqe_port u_port2 (
    .clk_core      (clk_core),
    .clk_mac       (clk_p2),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_p2_n),
    .mac_rx_data   (p2_rx_data),
    .mac_rx_sop    (p2_rx_sop),
    .mac_rx_eop    (p2_rx_eop),
    .mac_rx_empty  (p2_rx_empty),
    .mac_rx_valid  (p2_rx_valid),
    .mac_rx_ready  (p2_rx_ready),
    .mac_tx_data   (p2_tx_data),
    .mac_tx_sop    (p2_tx_sop),
    .mac_tx_eop    (p2_tx_eop),
    .mac_tx_empty  (p2_tx_empty),
    .mac_tx_valid  (p2_tx_valid),
    .mac_tx_ready  (p2_tx_ready),
    .cmd_data      (port_cmd_data[383:256]),
    .cmd_last      (port_cmd_last[2]),
    .cmd_error     (port_cmd_error[2]),
    .cmd_valid     (port_cmd_valid[2]),
    .cmd_ready     (port_cmd_ready[2]),
    .wrd_data      (port_wrd_data[383:256]),
    .wrd_empty     (port_wrd_empty[11:8]),
    .wrd_first     (port_wrd_first[2]),
    .wrd_last      (port_wrd_last[2]),
    .wrd_error     (port_wrd_error[2]),
    .wrd_tag       (port_wrd_tag[23:16]),
    .wrd_oxid      (port_wrd_oxid[47:32]),
    .wrd_sid       (port_wrd_sid[71:48]),
    .wrd_offset    (port_wrd_offset[95:64]),
    .wrd_valid     (port_wrd_valid[2]),
    .wrd_ready     (port_wrd_ready[2]),
    .txr_data      (port_txr_data[383:256]),
    .txr_last      (port_txr_last[2]),
    .txr_valid     (port_txr_valid[2]),
    .txr_ready     (port_txr_ready[2]),
    .cfg_fcid      (port_fcid[71:48]),
    .sts_rx_frame  (port_rx_frame[2]),
    .sts_crc_error (port_crc_error[2]),
    .sts_drop      (port_drop[2]),
    .sts_tx_frame  (port_tx_frame[2]),
    .sts_link_up   (port_link_up[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  tqe_port u_port3 (
    .clk_core      (clk_core),
    .clk_mac       (clk_p3),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_p3_n),
    .mac_rx_data   (p3_rx_data),
    .mac_rx_sop    (p3_rx_sop),
    .mac_rx_eop    (p3_rx_eop),
    .mac_rx_empty  (p3_rx_empty),
    .mac_rx_valid  (p3_rx_valid),
    .mac_rx_ready  (p3_rx_ready),
    .mac_tx_data   (p3_tx_data),
    .mac_tx_sop    (p3_tx_sop),
    .mac_tx_eop    (p3_tx_eop),
    .mac_tx_empty  (p3_tx_empty),
    .mac_tx_valid  (p3_tx_valid),
    .mac_tx_ready  (p3_tx_ready),
    .cmd_data      (port_cmd_data[511:384]),
    .cmd_last      (port_cmd_last[3]),
    .cmd_error     (port_cmd_error[3]),
    .cmd_valid     (port_cmd_valid[3]),
    .cmd_ready     (port_cmd_ready[3]),
    .wrd_data      (port_wrd_data[511:384]),
    .wrd_empty     (port_wrd_empty[15:12]),
    .wrd_first     (port_wrd_first[3]),
    .wrd_last      (port_wrd_last[3]),
    .wrd_error     (port_wrd_error[3]),
    .wrd_tag       (port_wrd_tag[31:24]),
    .wrd_oxid      (port_wrd_oxid[63:48]),
    .wrd_sid       (port_wrd_sid[95:72]),
    .wrd_offset    (port_wrd_offset[127:96]),
    .wrd_valid     (port_wrd_valid[3]),
    .wrd_ready     (port_wrd_ready[3]),
    .txr_data      (port_txr_data[511:384]),
    .txr_last      (port_txr_last[3]),
    .txr_valid     (port_txr_valid[3]),
    .txr_ready     (port_txr_ready[3]),
    .cfg_fcid      (port_fcid[95:72]),
    .sts_rx_frame  (port_rx_frame[3]),
    .sts_crc_error (port_crc_error[3]),
    .sts_drop      (port_drop[3]),
    .sts_tx_frame  (port_tx_frame[3]),
    .sts_link_up   (port_link_up[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // the top's own chains are stitched after placement
  assign scan_out[9:8] = 2'b00;

  // command slices; no beat enters while the arbiter is closed
  logic         cmd_open;
  logic [3:0]   cmd_slice_ready;
  logic [511:0] cmd_data;
  logic [3:0]   cmd_last;
  logic [3:0]   cmd_error;
  logic [3:0]   cmd_valid;
  logic [3:0]   cmd_ready;

  for (genvar port = 0; port < 4; port++) begin : g_cmd_slice
    tqe_slice #(
      .WIDTH (130)
    ) u_slice (
      .clk       (clk_core),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (port_cmd_valid[port] & cmd_open),
      .in_ready  (cmd_slice_ready[port]),
      .in_data   ({port_cmd_error[port], port_cmd_last[port], port_cmd_data[128*port +: 128]}),
      .out_valid (cmd_valid[port]),
      .out_ready (cmd_ready[port]),
      .out_data  ({cmd_error[port], cmd_last[port], cmd_data[128*port +: 128]})
    );
  end

  assign port_cmd_ready = cmd_open ? cmd_slice_ready : 4'b0000;

  // write-data slices, two for ports 0 and 3 on their longer way to the merge
  logic [511:0] wrd_data;
  logic [15:0]  wrd_empty;
  logic [3:0]   wrd_first;
  logic [3:0]   wrd_last;
  logic [3:0]   wrd_error;
  logic [31:0]  wrd_tag;
  logic [63:0]  wrd_oxid;
  logic [95:0]  wrd_sid;
  logic [127:0] wrd_offset;
  logic [3:0]   wrd_valid;
  logic [3:0]   wrd_ready;
  logic [3:0]   look_open;
  logic [3:0]   data_hold;

  for (genvar port = 0; port < 4; port++) begin : g_wrd_slice
    localparam int STAGES = (port == 0 || port == 3) ? 2 : 1;

    logic [214:0] stage_data [STAGES + 1];
    logic         stage_valid [STAGES + 1];
    logic         stage_ready [STAGES + 1];

    assign stage_data[0] = {port_wrd_offset[32*port +: 32], port_wrd_sid[24*port +: 24],
                            port_wrd_oxid[16*port +: 16], port_wrd_tag[8*port +: 8],
                            port_wrd_error[port], port_wrd_last[port], port_wrd_first[port],
                            port_wrd_empty[4*port +: 4], port_wrd_data[128*port +: 128]};
    assign stage_valid[0] = port_wrd_valid[port];
    assign port_wrd_ready[port] = stage_ready[0];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      tqe_slice #(
        .WIDTH (215)
      ) u_slice (
        .clk       (clk_core),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (stage_valid[stage]),
        .in_ready  (stage_ready[stage]),
        .in_data   (stage_data[stage]),
        .out_valid (stage_valid[stage + 1]),
        .out_ready (stage_ready[stage + 1]),
        .out_data  (stage_data[stage + 1])
      );
    end

    assign {wrd_offset[32*port +: 32], wrd_sid[24*port +: 24], wrd_oxid[16*port +: 16],
            wrd_tag[8*port +: 8], wrd_error[port], wrd_last[port], wrd_first[port],
            wrd_empty[4*port +: 4], wrd_data[128*port +: 128]} = stage_data[STAGES];
    assign wrd_valid[port] = stage_valid[STAGES];
    assign stage_ready[STAGES] = wrd_ready[port];

    // A frame is looked up when its first beat enters the merge, so the
    // port's last command beat and its ABTS wait while a first beat is in
    // these slices or a lookup of the lane is unanswered. A frame that came
    // before them on the port is then looked up before they pass.
    logic       first_in;
    logic       first_out;
    logic [2:0] firsts;
    logic       hold;

    assign first_in = stage_valid[0] & stage_ready[0] & port_wrd_first[port];
    assign first_out = wrd_valid[port] & wrd_ready[port] & wrd_first[port];

    always_ff @(posedge clk_core) begin
      if (rst) begin
        firsts <= 3'd0;
        hold <= 1'b0;
      end else begin
        firsts <= firsts + 3'(first_in) - 3'(first_out);
        hold <= (firsts != 3'd0) | look_open[port];
      end
    end

    assign data_hold[port] = hold;
  end

  // command side
  logic         ptr_init_busy;
  logic [3:0]   sweep_ports;
  logic [3:0]   port_open;

  // a port counts as down for transmit until its sweep has orphaned every tag it held
  assign port_open = port_link_up & ~sweep_ports;
  logic         tag_available;
  logic [7:0]   tag_next;
  logic         tag_take;
  logic [255:0] in_use;
  logic [8:0]   tags_in_use;

  logic         commit_valid;
  logic [7:0]   commit_tag;
  logic [1:0]   commit_port;
  logic         commit_write;
  logic         commit_ext;
  logic [23:0]  commit_sid;
  logic [15:0]  commit_oxid;
  logic [6:0]   commit_queue;
  logic [15:0]  commit_cid;
  logic [31:0]  commit_length;
  logic [511:0] commit_entry;

  logic         ptr_arr_valid;
  logic [6:0]   ptr_arr_queue;

  logic         rej_valid;
  logic         rej_ready;
  logic [1:0]   rej_port;
  logic [23:0]  rej_sid;
  logic [15:0]  rej_oxid;
  logic [6:0]   rej_queue;
  logic [15:0]  rej_cid;

  logic [3:0]   xrdy_valid;
  logic [3:0]   xrdy_ready;
  logic [95:0]  xrdy_sid;
  logic [63:0]  xrdy_oxid;
  logic [31:0]  xrdy_tag;
  logic [127:0] xrdy_length;
  logic [3:0]   xrdy_reply;

  logic         abts_valid;
  logic         abts_ready;
  logic [1:0]   abts_port;
  logic [23:0]  abts_sid;
  logic [15:0]  abts_oxid;
  logic [7:0]   abts_tag;
  logic         abts_done;
  logic         abts_match;
  logic         abts_unable;
  logic         abts_hold;

  logic         cnt_reject;
  logic         cnt_data_drop;
  logic         cnt_stray;

  tqe_cmd_arbiter u_cmd_arbiter (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_last      (cmd_last),
    .cmd_error     (cmd_error),
    .ptr_init_busy (ptr_init_busy),
    .cmd_open      (cmd_open),
    .commit_hold   (|sweep_ports),
    .link_up       (port_link_up),
    .port_open     (port_open),
    .data_hold     (data_hold),
    .tag_available (tag_available),
    .tag_next      (tag_next),
    .tag_take      (tag_take),
    .commit_valid  (commit_valid),
    .commit_tag    (commit_tag),
    .commit_port   (commit_port),
    .commit_write  (commit_write),
    .commit_ext    (commit_ext),
    .commit_sid    (commit_sid),
    .commit_oxid   (commit_oxid),
    .commit_queue  (commit_queue),
    .commit_cid    (commit_cid),
    .commit_length (commit_length),
    .commit_entry  (commit_entry),
    .ptr_arr_valid (ptr_arr_valid),
    .ptr_arr_queue (ptr_arr_queue),
    .rej_valid     (rej_valid),
    .rej_ready     (rej_ready),
    .rej_port      (rej_port),
    .rej_sid       (rej_sid),
    .rej_oxid      (rej_oxid),
    .rej_queue     (rej_queue),
    .rej_cid       (rej_cid),
    .xrdy_valid    (xrdy_valid),
    .xrdy_ready    (xrdy_ready),
    .xrdy_sid      (xrdy_sid),
    .xrdy_oxid     (xrdy_oxid),
    .xrdy_tag      (xrdy_tag),
    .xrdy_length   (xrdy_length),
    .xrdy_reply    (xrdy_reply),
    .abts_valid    (abts_valid),
    .abts_ready    (abts_ready),
    .abts_port     (abts_port),
    .abts_sid      (abts_sid),
    .abts_oxid     (abts_oxid),
    .abts_tag      (abts_tag),
    .abts_done     (abts_done),
    .abts_match    (abts_match),
    .abts_unable   (abts_unable),
    .cnt_reject    (cnt_reject)
  );

  logic       free_valid;
  logic       free_ready;
  logic [7:0] free_tag;
  logic [7:0] cpl_tag;
  logic       cpl_clear;

  tqe_tag_list u_tag_list (
    .clk         (clk_core),
    .rst         (rst),
    .available   (tag_available),
    .next_tag    (tag_next),
    .take        (tag_take),
    .free_valid  (free_valid & free_ready),
    .free_tag    (free_tag),
    .in_use      (in_use),
    .tags_in_use (tags_in_use)
  );

  tqe_sq_buffer u_sq_buffer (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_valid (commit_valid),
    .write_entry (commit_entry),
    .be_sq_data  (be_sq_data),
    .be_sq_valid (be_sq_valid),
    .be_sq_ready (be_sq_ready)
  );

  // tracker and merge
  logic [3:0]  look_valid;
  logic [3:0]  look_ready;
  logic [31:0] look_tag;
  logic [63:0] look_oxid;
  logic [95:0] look_sid;
  logic [3:0]  look_done;
  logic        look_admit;

  logic        trk_req_valid;
  logic        trk_req_ready;
  logic [7:0]  trk_req_tag;
  logic        trk_rsp_valid;
  logic        trk_rsp_in_use;
  logic        trk_rsp_failed;
  logic        trk_rsp_orphan;
  logic        trk_rsp_write;
  logic        trk_rsp_ext;
  logic [1:0]  trk_rsp_port;
  logic [23:0] trk_rsp_sid;
  logic [15:0] trk_rsp_oxid;
  logic [6:0]  trk_rsp_queue;
  logic [15:0] trk_rsp_cid;
  logic [31:0] trk_rsp_length;

  logic        fail_valid;
  logic [7:0]  fail_tag;
  logic        abort_valid;
  logic        abort_ready;
  logic [7:0]  abort_tag;
  logic        close_hold;

  tqe_tracker u_tracker (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .commit_valid   (commit_valid),
    .commit_tag     (commit_tag),
    .commit_port    (commit_port),
    .commit_write   (commit_write),
    .commit_ext     (commit_ext),
    .commit_sid     (commit_sid),
    .commit_oxid    (commit_oxid),
    .commit_queue   (commit_queue),
    .commit_cid     (commit_cid),
    .commit_length  (commit_length),
    .in_use         (in_use),
    .port_link_up   (port_link_up),
    .look_valid     (look_valid),
    .look_ready     (look_ready),
    .look_tag       (look_tag),
    .look_oxid      (look_oxid),
    .look_sid       (look_sid),
    .look_done      (look_done),
    .look_admit     (look_admit),
    .trk_req_valid  (trk_req_valid),
    .trk_req_ready  (trk_req_ready),
    .trk_req_tag    (trk_req_tag),
    .trk_rsp_valid  (trk_rsp_valid),
    .trk_rsp_in_use (trk_rsp_in_use),
    .trk_rsp_failed (trk_rsp_failed),
    .trk_rsp_orphan (trk_rsp_orphan),
    .trk_rsp_write  (trk_rsp_write),
    .trk_rsp_ext    (trk_rsp_ext),
    .trk_rsp_port   (trk_rsp_port),
    .trk_rsp_sid    (trk_rsp_sid),
    .trk_rsp_oxid   (trk_rsp_oxid),
    .trk_rsp_queue  (trk_rsp_queue),
    .trk_rsp_cid    (trk_rsp_cid),
    .trk_rsp_length (trk_rsp_length),
    .fail_valid     (fail_valid),
    .fail_tag       (fail_tag),
    .abort_valid    (abort_valid),
    .abort_ready    (abort_ready),
    .abort_tag      (abort_tag),
    .free_tag       (free_tag),
    .close_hold     (close_hold),
    .abts_valid     (abts_valid),
    .abts_ready     (abts_ready),
    .abts_port      (abts_port),
    .abts_sid       (abts_sid),
    .abts_oxid      (abts_oxid),
    .abts_tag       (abts_tag),
    .abts_hold      (abts_hold),
    .abts_done      (abts_done),
    .abts_match     (abts_match),
    .abts_unable    (abts_unable),
    .sweep_ports    (sweep_ports)
  );

  tqe_merge u_merge (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .wrd_valid     (wrd_valid),
    .wrd_ready     (wrd_ready),
    .wrd_data      (wrd_data),
    .wrd_empty     (wrd_empty),
    .wrd_first     (wrd_first),
    .wrd_last      (wrd_last),
    .wrd_error     (wrd_error),
    .wrd_tag       (wrd_tag),
    .wrd_oxid      (wrd_oxid),
    .wrd_sid       (wrd_sid),
    .wrd_offset    (wrd_offset),
    .look_valid    (look_valid),
    .look_ready    (look_ready),
    .look_tag      (look_tag),
    .look_oxid     (look_oxid),
    .look_sid      (look_sid),
    .look_done     (look_done),
    .look_admit    (look_admit),
    .look_open     (look_open),
    .abort_valid   (abort_valid),
    .abort_ready   (abort_ready),
    .abort_tag     (abort_tag),
    .fail_valid    (fail_valid),
    .fail_tag      (fail_tag),
    .free_tag      (free_tag),
    .free_ready    (free_ready),
    .close_hold    (close_hold),
    .cpl_tag       (cpl_tag),
    .cpl_clear     (cpl_clear),
    .cnt_data_drop (cnt_data_drop),
    .dma_tdata     (dma_tdata),
    .dma_tkeep     (dma_tkeep),
    .dma_tlast     (dma_tlast),
    .dma_tid       (dma_tid),
    .dma_tuser     (dma_tuser),
    .dma_tvalid    (dma_tvalid),
    .dma_tready    (dma_tready)
  );

  // response side
  logic         ptr_cpl_valid;
  logic         ptr_cpl_ready;
  logic [6:0]   ptr_cpl_queue;
  logic         ptr_cpl_forced;
  logic         ptr_res_valid;
  logic [9:0]   ptr_res_head;
  logic         ptr_res_phase;
  logic [31:0]  ptr_res_rsn;
  logic         ptr_res_extended;

  logic         ptr_reg_valid;
  logic         ptr_reg_ready;
  logic         ptr_reg_write;
  logic [1:0]   ptr_reg_select;
  logic [6:0]   ptr_reg_queue;
  logic [31:0]  ptr_reg_wdata;
  logic         ptr_reg_done;
  logic [31:0]  ptr_reg_rdata;

  tqe_ptr_table u_ptr_table (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .ptr_arr_valid    (ptr_arr_valid),
    .ptr_arr_queue    (ptr_arr_queue),
    .ptr_init_busy    (ptr_init_busy),
    .ptr_cpl_valid    (ptr_cpl_valid),
    .ptr_cpl_ready    (ptr_cpl_ready),
    .ptr_cpl_queue    (ptr_cpl_queue),
    .ptr_cpl_forced   (ptr_cpl_forced),
    .ptr_res_valid    (ptr_res_valid),
    .ptr_res_head     (ptr_res_head),
    .ptr_res_phase    (ptr_res_phase),
    .ptr_res_rsn      (ptr_res_rsn),
    .ptr_res_extended (ptr_res_extended),
    .ptr_reg_valid    (ptr_reg_valid),
    .ptr_reg_ready    (ptr_reg_ready),
    .ptr_reg_write    (ptr_reg_write),
    .ptr_reg_select   (ptr_reg_select),
    .ptr_reg_queue    (ptr_reg_queue),
    .ptr_reg_wdata    (ptr_reg_wdata),
    .ptr_reg_done     (ptr_reg_done),
    .ptr_reg_rdata    (ptr_reg_rdata)
  );

  logic [127:0] cq_data;
  logic         cq_valid;
  logic         cq_ready;
  logic [7:0]   cq_next_tag;
  logic         cq_next_valid;
  logic         cq_next_fresh;
  logic [127:0] cq_back_data;
  logic         cq_back_valid;
  logic         cq_back_new;
  logic         cq_back_ready;
  logic         cq_room;

  tqe_cq_buffer u_cq_buffer (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .ptr_init_busy (ptr_init_busy),
    .be_cq_data    (be_cq_data),
    .be_cq_valid   (be_cq_valid),
    .be_cq_ready   (be_cq_ready),
    .cq_data       (cq_data),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_next_tag   (cq_next_tag),
    .cq_next_valid (cq_next_valid),
    .cq_next_fresh (cq_next_fresh),
    .back_data     (cq_back_data),
    .back_valid    (cq_back_valid),
    .back_new      (cq_back_new),
    .back_ready    (cq_back_ready),
    .room          (cq_room)
  );

  logic        rsp_valid;
  logic        rsp_ready;
  logic [1:0]  rsp_port;
  logic [23:0] rsp_sid;
  logic [15:0] rsp_oxid;
  logic [7:0]  rsp_tag;
  logic        rsp_reject;
  logic        rsp_extended;
  logic [31:0] rsp_rsn;
  logic [31:0] rsp_length;
  logic [31:0] rsp_dw0;
  logic [31:0] rsp_dw1;
  logic [9:0]  rsp_head;
  logic [6:0]  rsp_queue;
  logic [15:0] rsp_cid;
  logic        rsp_phase;
  logic [14:0] rsp_status;
  logic [3:0]  txr_room;
  logic [3:0]  txr_reserve;

  tqe_rsp_builder u_rsp_builder (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .cq_data          (cq_data),
    .cq_valid         (cq_valid),
    .cq_ready         (cq_ready),
    .cq_next_tag      (cq_next_tag),
    .cq_next_valid    (cq_next_valid),
    .cq_next_fresh    (cq_next_fresh),
    .back_data        (cq_back_data),
    .back_valid       (cq_back_valid),
    .back_new         (cq_back_new),
    .back_ready       (cq_back_ready),
    .cq_room          (cq_room),
    .port_open        (port_open),
    .trk_req_valid    (trk_req_valid),
    .trk_req_ready    (trk_req_ready),
    .trk_req_tag      (trk_req_tag),
    .trk_rsp_valid    (trk_rsp_valid),
    .trk_rsp_in_use   (trk_rsp_in_use),
    .trk_rsp_failed   (trk_rsp_failed),
    .trk_rsp_orphan   (trk_rsp_orphan),
    .trk_rsp_ext      (trk_rsp_ext),
    .trk_rsp_port     (trk_rsp_port),
    .trk_rsp_sid      (trk_rsp_sid),
    .trk_rsp_oxid     (trk_rsp_oxid),
    .trk_rsp_queue    (trk_rsp_queue),
    .trk_rsp_cid      (trk_rsp_cid),
    .trk_rsp_length   (trk_rsp_length),
    .rej_valid        (rej_valid),
    .rej_ready        (rej_ready),
    .rej_port         (rej_port),
    .rej_sid          (rej_sid),
    .rej_oxid         (rej_oxid),
    .rej_queue        (rej_queue),
    .rej_cid          (rej_cid),
    .ptr_cpl_valid    (ptr_cpl_valid),
    .ptr_cpl_ready    (ptr_cpl_ready),
    .ptr_cpl_queue    (ptr_cpl_queue),
    .ptr_cpl_forced   (ptr_cpl_forced),
    .ptr_res_valid    (ptr_res_valid),
    .ptr_res_head     (ptr_res_head),
    .ptr_res_phase    (ptr_res_phase),
    .ptr_res_rsn      (ptr_res_rsn),
    .ptr_res_extended (ptr_res_extended),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_port         (rsp_port),
    .rsp_sid          (rsp_sid),
    .rsp_oxid         (rsp_oxid),
    .rsp_tag          (rsp_tag),
    .rsp_reject       (rsp_reject),
    .rsp_extended     (rsp_extended),
    .rsp_rsn          (rsp_rsn),
    .rsp_length       (rsp_length),
    .rsp_dw0          (rsp_dw0),
    .rsp_dw1          (rsp_dw1),
    .rsp_head         (rsp_head),
    .rsp_queue        (rsp_queue),
    .rsp_cid          (rsp_cid),
    .rsp_phase        (rsp_phase),
    .rsp_status       (rsp_status),
    .txr_room         (txr_room),
    .txr_reserve      (txr_reserve),
    .free_valid       (free_valid),
    .free_ready       (free_ready),
    .free_tag         (free_tag),
    .cpl_tag          (cpl_tag),
    .cpl_clear        (cpl_clear),
    .abts_tag         (abts_tag),
    .abts_hold        (abts_hold),
    .cnt_stray        (cnt_stray)
  );

  // transmit requests, one queue per port; transfer-readies and replies
  // come from the arbiter's own register for the port
  logic [3:0] queue_rsp_valid;
  logic [3:0] queue_rsp_ready;

  tqe_txr_router u_txr_router (
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_port        (rsp_port),
    .queue_rsp_valid (queue_rsp_valid),
    .queue_rsp_ready (queue_rsp_ready)
  );

  for (genvar port = 0; port < 4; port++) begin : g_txr_queue
    tqe_txr_queue u_txr_queue (
      .clk          (clk_core),
      .rst          (rst),
      .scan_en      (scan_en),
      .link_up      (port_open[port]),
      .xrdy_valid   (xrdy_valid[port]),
      .xrdy_ready   (xrdy_ready[port]),
      .xrdy_sid     (xrdy_sid[24*port +: 24]),
      .xrdy_oxid    (xrdy_oxid[16*port +: 16]),
      .xrdy_tag     (xrdy_tag[8*port +: 8]),
      .xrdy_length  (xrdy_length[32*port +: 32]),
      .xrdy_reply   (xrdy_reply[port]),
      .rsp_reserve  (txr_reserve[port]),
      .rsp_room     (txr_room[port]),
      .rsp_valid    (queue_rsp_valid[port]),
      .rsp_ready    (queue_rsp_ready[port]),
      .rsp_sid      (rsp_sid),
      .rsp_oxid     (rsp_oxid),
      .rsp_tag      (rsp_tag),
      .rsp_reject   (rsp_reject),
      .rsp_extended (rsp_extended),
      .rsp_rsn      (rsp_rsn),
      .rsp_length   (rsp_length),
      .rsp_dw0      (rsp_dw0),
      .rsp_dw1      (rsp_dw1),
      .rsp_head     (rsp_head),
      .rsp_queue    (rsp_queue),
      .rsp_cid      (rsp_cid),
      .rsp_phase    (rsp_phase),
      .rsp_status   (rsp_status),
      .txr_data     (port_txr_data[128*port +: 128]),
      .txr_last     (port_txr_last[port]),
      .txr_valid    (port_txr_valid[port]),
      .txr_ready    (port_txr_ready[port])
    );
  end

  // register block
  tqe_reg_block u_reg_block (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .cnt_reject     (cnt_reject),
    .cnt_data_drop  (cnt_data_drop),
    .cnt_stray      (cnt_stray),
    .tags_in_use    (tags_in_use),
    .port_rx_frame  (port_rx_frame),
    .port_crc_error (port_crc_error),
    .port_drop      (port_drop),
    .port_tx_frame  (port_tx_frame),
    .port_fcid      (port_fcid),
    .ptr_reg_valid  (ptr_reg_valid),
    .ptr_reg_ready  (ptr_reg_ready),
    .ptr_reg_write  (ptr_reg_write),
    .ptr_reg_select (ptr_reg_select),
    .ptr_reg_queue  (ptr_reg_queue),
    .ptr_reg_wdata  (ptr_reg_wdata),
    .ptr_reg_done   (ptr_reg_done),
    .ptr_reg_rdata  (ptr_reg_rdata)
  );

endmodule
