module tqe_tx_mac (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [133:0] fifo_data,
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic         fifo_marked,
  input  logic         fifo_peer_down,

  output logic [127:0] mac_tx_data,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [3:0]   mac_tx_empty,
  output logic         mac_tx_valid,
  input  logic         mac_tx_ready
);

  logic         in_sop;
  logic         in_eop;
  logic [3:0]   in_empty;
  logic [127:0] in_data;
  logic [4:0]   in_bytes;
  logic [31:0]  crc_seed;
  logic [31:0]  crc_next;

  logic         frame_open;
  logic         frame_sent;
  logic         take;
  logic         accept;
  logic         close;

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [3:0]   stage_bytes;
  logic         stage_sop;
  logic         stage_eop;
  logic [31:0]  crc_state;
  logic         stage_clk;
  logic         stage_free;

  logic         output_free;
  logic         output_load;
  logic         output_clk;
  logic [31:0]  crc_sent;
  logic [127:0] kept;
  logic [127:0] placed;

  assign in_sop = fifo_data[133];
  assign in_eop = fifo_data[132];
  assign in_empty = fifo_data[131:128];
  assign in_data = fifo_data[127:0];
  assign in_bytes = in_eop ? 5'd16 - {1'b0, in_empty} : 5'd16;

  // crc over header and payload
  assign crc_seed = in_sop ? 32'hFFFFFFFF : crc_state;

  tqe_crc32 u_crc (
    .crc_in  (crc_seed),
    .data    (in_data),
    .bytes   (in_bytes),
    .crc_out (crc_next)
  );

  // stage handshake
  // When the crossing stops, words not yet offered on mac_tx_ are dropped. A
  // frame already started there is closed right after its offered words by
  // one more word that holds the crc of the bytes offered, uncomplemented,
  // so the far end discards it.
  assign output_free = !mac_tx_valid || mac_tx_ready;
  assign output_load = stage_valid && output_free && !fifo_peer_down;
  assign stage_free = !stage_valid || output_load;
  assign close = fifo_peer_down && frame_sent && output_free && !rst;

  // A frame starts only once its last word has crossed, so that its words
  // leave back to back.
  assign fifo_ready = stage_free && !rst && !fifo_peer_down && (frame_open || !in_sop || fifo_marked);
  assign take = fifo_valid && fifo_ready;
  assign accept = take && (frame_open || in_sop);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_sent <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (accept)
        frame_open <= !in_eop;
      else if (fifo_peer_down)
        frame_open <= 1'b0;
      if (output_load)
        frame_sent <= !stage_eop;
      else if (close)
        frame_sent <= 1'b0;
      if (accept)
        stage_valid <= 1'b1;
      else if (output_load || fifo_peer_down)
        stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_bytes <= in_bytes[3:0];
      stage_sop <= in_sop;
      stage_eop <= in_eop;
      crc_state <= crc_next;
    end
  end

  tqe_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= in_data;
  end

  // crc placement
  // The field goes right after the last data byte. The transmit frames end
  // with 4 or 8 bytes in their last word, so the field always fits in it.
  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      kept[8*lane +: 8] = (4'(lane) < stage_bytes) ? stage_data[8*lane +: 8] : 8'd0;
  end

  assign placed = {96'd0, ~crc_state} << {stage_bytes, 3'd0};

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      mac_tx_valid <= 1'b0;
    else if (output_free)
      mac_tx_valid <= output_load || close;
  end

  tqe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load || close),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // crc_sent covers every word up to the one now offered on mac_tx_
  always_ff @(posedge output_clk) begin
    if (close) begin
      mac_tx_data <= {96'd0, crc_sent};
      mac_tx_empty <= 4'd12;
    end else begin
      mac_tx_data <= stage_eop ? kept | placed : stage_data;
      mac_tx_empty <= stage_eop ? 4'd12 - stage_bytes : 4'd0;
    end
    crc_sent <= crc_state;
  end

  // framing flags are control outputs, so they are reset
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_tx_sop <= 1'b0;
      mac_tx_eop <= 1'b0;
    end else if (output_load || close) begin
      mac_tx_sop <= !close && stage_sop;
      mac_tx_eop <= close || stage_eop;
    end
  end

endmodule
