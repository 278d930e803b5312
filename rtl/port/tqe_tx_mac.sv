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
  logic         closing;
  logic         halt;
  logic         push;
  logic         stage_free;

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [3:0]   stage_bytes;
  logic         stage_sop;
  logic         stage_eop;
  logic [31:0]  crc_state;
  logic         stage_clk;
  logic [127:0] kept;
  logic [127:0] placed;
  logic [127:0] stage_word;
  logic [3:0]   stage_empty;

  logic         skid_valid;
  logic         skid_load;
  logic         skid_clk;
  logic [127:0] skid_data;
  logic [3:0]   skid_empty;
  logic         skid_sop;
  logic         skid_eop;
  logic [31:0]  skid_crc;

  logic         offer;
  logic         output_load;
  logic         output_clk;
  logic [31:0]  crc_sent;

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
  // The stage moves on whenever the skid register is empty, so the crossing,
  // the crc and the stage never wait on mac_tx_ready within a cycle. A word
  // that the output register cannot take goes to the skid register instead.
  assign push = stage_valid && !skid_valid && !halt;
  assign stage_free = !stage_valid || push;

  // A frame starts only once its last word has crossed, so that its words
  // leave back to back.
  assign fifo_ready = stage_free && !rst && !fifo_peer_down && (frame_open || !in_sop || fifo_marked);
  assign take = fifo_valid && fifo_ready;
  assign accept = take && (frame_open || in_sop);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (accept)
        frame_open <= !in_eop;
      else if (fifo_peer_down)
        frame_open <= 1'b0;
      if (accept)
        stage_valid <= 1'b1;
      else if (push || fifo_peer_down)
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
  assign stage_word = stage_eop ? kept | placed : stage_data;
  assign stage_empty = stage_eop ? 4'd12 - stage_bytes : 4'd0;

  // skid register
  assign skid_load = push && mac_tx_valid && !mac_tx_ready;

  always_ff @(posedge clk) begin
    if (rst || fifo_peer_down)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= !mac_tx_ready;
    else
      skid_valid <= skid_load;
  end

  tqe_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= stage_word;
    skid_empty <= stage_empty;
    skid_sop <= stage_sop;
    skid_eop <= stage_eop;
    skid_crc <= crc_state;
  end

  // output register
  // When the crossing stops, words not yet offered on mac_tx_ are dropped. A
  // frame already started there is closed right after its offered words by
  // one more word that holds the crc of the bytes offered, uncomplemented,
  // so the far end discards it. The close stays due after the crossing
  // resumes, because the MAC may hold the last offered word longer than the
  // flush takes.
  assign halt = fifo_peer_down || closing;
  assign close = halt && frame_sent;
  assign offer = halt ? frame_sent : skid_valid || stage_valid;
  assign output_load = offer && (!mac_tx_valid || mac_tx_ready);

  always_ff @(posedge clk) begin
    if (rst)
      closing <= 1'b0;
    else
      closing <= close && mac_tx_valid && !mac_tx_ready;
  end

  always_ff @(posedge clk) begin
    if (rst)
      mac_tx_valid <= 1'b0;
    else
      mac_tx_valid <= offer || (mac_tx_valid && !mac_tx_ready);
  end

  // the gate also opens in reset for the framing flags
  tqe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load || rst),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // crc_sent covers every word up to the one now offered on mac_tx_
  always_ff @(posedge output_clk) begin
    if (close) begin
      mac_tx_data <= {96'd0, crc_sent};
      mac_tx_empty <= 4'd12;
    end else if (skid_valid) begin
      mac_tx_data <= skid_data;
      mac_tx_empty <= skid_empty;
      crc_sent <= skid_crc;
    end else begin
      mac_tx_data <= stage_word;
      mac_tx_empty <= stage_empty;
      crc_sent <= crc_state;
    end
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      mac_tx_sop <= 1'b0;
      mac_tx_eop <= 1'b0;
      frame_sent <= 1'b0;
    end else if (close) begin
      mac_tx_sop <= 1'b0;
      mac_tx_eop <= 1'b1;
      frame_sent <= 1'b0;
    end else if (skid_valid) begin
      mac_tx_sop <= skid_sop;
      mac_tx_eop <= skid_eop;
      frame_sent <= !skid_eop;
    end else begin
      mac_tx_sop <= stage_sop;
      mac_tx_eop <= stage_eop;
      frame_sent <= !stage_eop;
    end
  end

endmodule
