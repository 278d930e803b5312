module tqe_port #(
  parameter int PORT_FIFO_DEPTH = 12
) (
  input  logic         clk_core,
  input  logic         clk_mac,
  input  logic         rst_core_n,
  input  logic         rst_mac_n,

  input  logic [127:0] mac_rx_data,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic [3:0]   mac_rx_empty,
  input  logic         mac_rx_valid,
  output logic         mac_rx_ready,

  output logic [127:0] mac_tx_data,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [3:0]   mac_tx_empty,
  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,

  output logic [127:0] cmd_data,
  output logic         cmd_last,
  output logic         cmd_error,
  output logic         cmd_valid,
  input  logic         cmd_ready,

  output logic [127:0] wrd_data,
  output logic [3:0]   wrd_empty,
  output logic         wrd_first,
  output logic         wrd_last,
  output logic         wrd_error,
  output logic [7:0]   wrd_tag,
  output logic [15:0]  wrd_oxid,
  output logic [23:0]  wrd_sid,
  output logic [31:0]  wrd_offset,
  output logic         wrd_valid,
  input  logic         wrd_ready,

  input  logic [127:0] txr_data,
  input  logic         txr_last,
  input  logic         txr_valid,
  output logic         txr_ready,

  input  logic [23:0]  cfg_fcid,

  output logic         sts_rx_frame,
  output logic         sts_crc_error,
  output logic         sts_drop,
  output logic         sts_tx_frame,
  output logic         sts_link_up,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int RX_WIDTH = 135;
  localparam int TX_WIDTH = 134;
  localparam int TX_EOP_BIT = 132;

  logic         rst_core;
  logic         rst_mac;

  logic         rx_write_valid;
  logic         rx_write_ready;
  logic [127:0] rx_write_data;
  logic         rx_write_sop;
  logic         rx_write_eop;
  logic [3:0]   rx_write_empty;
  logic         rx_write_error;
  logic         rx_write_peer_down;

  logic         rx_read_valid;
  logic         rx_read_ready;
  logic [127:0] rx_read_data;
  logic         rx_read_sop;
  logic         rx_read_eop;
  logic [3:0]   rx_read_empty;
  logic         rx_read_error;
  logic         rx_read_peer_down;

  logic         cmd_offer;
  logic [2:0]   cmd_index;
  logic         cmd_close;
  logic         cmd_take;
  logic         abts_offer;
  logic         abts_take;
  logic         wrd_offer;
  logic         wrd_header;
  logic         wrd_limit;
  logic         wrd_close;
  logic         wrd_take;
  logic         wrd_hold;
  logic [23:0]  frame_sid;
  logic [15:0]  frame_oxid;

  logic         tx_write_valid;
  logic         tx_write_ready;
  logic [133:0] tx_write_data;
  logic         tx_write_peer_down;
  logic         tx_read_valid;
  logic         tx_read_ready;
  logic [133:0] tx_read_data;
  logic         tx_read_marked;
  logic         tx_read_peer_down;

  assign scan_out = 2'b00;

  // resets
  tqe_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  tqe_reset_sync u_mac_reset (
    .clk   (clk_mac),
    .rst_n (rst_mac_n),
    .rst   (rst_mac)
  );

  // receive, mac side
  tqe_rx_mac u_rx_mac (
    .clk            (clk_mac),
    .rst            (rst_mac),
    .scan_en        (scan_en),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_sop     (mac_rx_sop),
    .mac_rx_eop     (mac_rx_eop),
    .mac_rx_empty   (mac_rx_empty),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_ready   (mac_rx_ready),
    .fifo_valid     (rx_write_valid),
    .fifo_ready     (rx_write_ready),
    .fifo_data      (rx_write_data),
    .fifo_sop       (rx_write_sop),
    .fifo_eop       (rx_write_eop),
    .fifo_empty     (rx_write_empty),
    .fifo_error     (rx_write_error),
    .fifo_peer_down (rx_write_peer_down)
  );

  tqe_async_fifo #(
    .WIDTH (RX_WIDTH),
    .DEPTH (PORT_FIFO_DEPTH)
  ) u_rx_fifo (
    .scan_en      (scan_en),
    .wr_clk       (clk_mac),
    .wr_rst       (rst_mac),
    .wr_valid     (rx_write_valid),
    .wr_ready     (rx_write_ready),
    .wr_data      ({rx_write_error, rx_write_empty, rx_write_eop, rx_write_sop, rx_write_data}),
    .wr_peer_down (rx_write_peer_down),
    .rd_clk       (clk_core),
    .rd_rst       (rst_core),
    .rd_valid     (rx_read_valid),
    .rd_ready     (rx_read_ready),
    .rd_data      ({rx_read_error, rx_read_empty, rx_read_eop, rx_read_sop, rx_read_data}),
    .rd_marked    (),
    .rd_peer_down (rx_read_peer_down)
  );

  // receive, core side
  tqe_classifier u_classifier (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .fifo_valid     (rx_read_valid),
    .fifo_ready     (rx_read_ready),
    .fifo_data      (rx_read_data),
    .fifo_sop       (rx_read_sop),
    .fifo_eop       (rx_read_eop),
    .fifo_empty     (rx_read_empty),
    .fifo_error     (rx_read_error),
    .fifo_peer_down (rx_read_peer_down),
    .cmd_offer      (cmd_offer),
    .cmd_index      (cmd_index),
    .cmd_close      (cmd_close),
    .cmd_take       (cmd_take),
    .abts_offer     (abts_offer),
    .abts_take      (abts_take),
    .wrd_offer      (wrd_offer),
    .wrd_header     (wrd_header),
    .wrd_limit      (wrd_limit),
    .wrd_close      (wrd_close),
    .wrd_take       (wrd_take),
    .wrd_hold       (wrd_hold),
    .sid            (frame_sid),
    .oxid           (frame_oxid),
    .sts_rx_frame   (sts_rx_frame),
    .sts_crc_error  (sts_crc_error),
    .sts_drop       (sts_drop)
  );

  tqe_cmd_path u_cmd_path (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .offer      (cmd_offer),
    .index      (cmd_index),
    .close      (cmd_close),
    .take       (cmd_take),
    .abts_offer (abts_offer),
    .abts_take  (abts_take),
    .word_data  (rx_read_data),
    .word_eop   (rx_read_eop),
    .word_empty (rx_read_empty),
    .word_error (rx_read_error),
    .sid        (frame_sid),
    .oxid       (frame_oxid),
    .cmd_data   (cmd_data),
    .cmd_last   (cmd_last),
    .cmd_error  (cmd_error),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready)
  );

  tqe_wrd_path u_wrd_path (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .offer      (wrd_offer),
    .header     (wrd_header),
    .limit      (wrd_limit),
    .close      (wrd_close),
    .take       (wrd_take),
    .hold       (wrd_hold),
    .word_data  (rx_read_data),
    .word_eop   (rx_read_eop),
    .word_empty (rx_read_empty),
    .word_error (rx_read_error),
    .sid        (frame_sid),
    .oxid       (frame_oxid),
    .wrd_data   (wrd_data),
    .wrd_empty  (wrd_empty),
    .wrd_first  (wrd_first),
    .wrd_last   (wrd_last),
    .wrd_error  (wrd_error),
    .wrd_tag    (wrd_tag),
    .wrd_oxid   (wrd_oxid),
    .wrd_sid    (wrd_sid),
    .wrd_offset (wrd_offset),
    .wrd_valid  (wrd_valid),
    .wrd_ready  (wrd_ready)
  );

  // transmit
  tqe_tx_builder u_tx_builder (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .txr_data     (txr_data),
    .txr_last     (txr_last),
    .txr_valid    (txr_valid),
    .txr_ready    (txr_ready),
    .cfg_fcid     (cfg_fcid),
    .fifo_data    (tx_write_data),
    .fifo_valid   (tx_write_valid),
    .fifo_ready   (tx_write_ready),
    .link_down    (tx_write_peer_down),
    .frame_queued (sts_tx_frame)
  );

  tqe_async_fifo #(
    .WIDTH    (TX_WIDTH),
    .DEPTH    (PORT_FIFO_DEPTH),
    .MARK_BIT (TX_EOP_BIT)
  ) u_tx_fifo (
    .scan_en      (scan_en),
    .wr_clk       (clk_core),
    .wr_rst       (rst_core),
    .wr_valid     (tx_write_valid),
    .wr_ready     (tx_write_ready),
    .wr_data      (tx_write_data),
    .wr_peer_down (tx_write_peer_down),
    .rd_clk       (clk_mac),
    .rd_rst       (rst_mac),
    .rd_valid     (tx_read_valid),
    .rd_ready     (tx_read_ready),
    .rd_data      (tx_read_data),
    .rd_marked    (tx_read_marked),
    .rd_peer_down (tx_read_peer_down)
  );

  tqe_tx_mac u_tx_mac (
    .clk            (clk_mac),
    .rst            (rst_mac),
    .scan_en        (scan_en),
    .fifo_data      (tx_read_data),
    .fifo_valid     (tx_read_valid),
    .fifo_ready     (tx_read_ready),
    .fifo_marked    (tx_read_marked),
    .fifo_peer_down (tx_read_peer_down),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_sop     (mac_tx_sop),
    .mac_tx_eop     (mac_tx_eop),
    .mac_tx_empty   (mac_tx_empty),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_ready   (mac_tx_ready)
  );

  // link status
  always_ff @(posedge clk_core) begin
    if (rst_core)
      sts_link_up <= 1'b0;
    else
      sts_link_up <= !rx_read_peer_down && !tx_write_peer_down;
  end

endmodule
