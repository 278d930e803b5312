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
  logic         take;
  logic         accept;
  logic         close;

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [4:0]   stage_bytes;
  logic         stage_sop;
  logic         stage_eop;
  logic         stage_abort;
  logic [31:0]  crc_state;
  logic         stage_clk;
  logic         spill;
  logic         stage_done;
  logic         stage_free;

  logic         output_free;
  logic         output_load;
  logic         output_clk;
  logic [31:0]  crc_field;
  logic [159:0] kept;
  logic [159:0] placed;
  logic [159:0] merged;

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
  assign output_free = !mac_tx_valid || mac_tx_ready;
  assign stage_done = stage_valid && output_free && (spill || !(stage_eop && stage_bytes > 5'd12));
  assign stage_free = !stage_valid || stage_done;

  // A frame starts only once its last word has crossed, so that its words
  // leave back to back.
  assign fifo_ready = stage_free && !rst && !fifo_peer_down && (frame_open || !in_sop || fifo_marked);
  assign take = fifo_valid && fifo_ready;
  assign accept = take && (frame_open || in_sop);

  // A frame cut by a flush of the crossing is closed at once with one more
  // word that holds the CRC uncomplemented, so the far end discards it.
  assign close = fifo_peer_down && frame_open && stage_free && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (accept)
        frame_open <= !in_eop;
      else if (close)
        frame_open <= 1'b0;
      if (accept || close)
        stage_valid <= 1'b1;
      else if (stage_done)
        stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || close) begin
      stage_bytes <= close ? 5'd0 : in_bytes;
      stage_sop <= accept && in_sop;
      stage_eop <= close || in_eop;
      stage_abort <= close;
    end
    if (accept)
      crc_state <= crc_next;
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
  // The field goes right after the last data byte. Bytes past lane 15 form
  // a spill word that is sent one cycle later.
  assign crc_field = stage_abort ? crc_state : ~crc_state;

  always_comb begin
    for (int lane = 0; lane < 20; lane++)
      kept[8*lane +: 8] = (lane < 16 && 5'(lane) < stage_bytes) ? stage_data[8*(lane % 16) +: 8] : 8'd0;
  end

  assign placed = {128'd0, crc_field} << {stage_bytes, 3'd0};
  assign merged = kept | placed;

  // output register
  assign output_load = stage_valid && output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_tx_valid <= 1'b0;
      spill <= 1'b0;
    end else if (output_free) begin
      mac_tx_valid <= stage_valid;
      spill <= stage_valid && !spill && stage_eop && stage_bytes > 5'd12;
    end
  end

  tqe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (spill) begin
      mac_tx_data <= {96'd0, merged[159:128]};
      mac_tx_empty <= 4'(5'd28 - stage_bytes);
    end else if (stage_eop && stage_bytes > 5'd12) begin
      mac_tx_data <= merged[127:0];
      mac_tx_empty <= 4'd0;
    end else begin
      mac_tx_data <= stage_eop ? merged[127:0] : stage_data;
      mac_tx_empty <= stage_eop ? 4'(5'd12 - stage_bytes) : 4'd0;
    end
  end

  // framing flags are control outputs, so they are reset
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_tx_sop <= 1'b0;
      mac_tx_eop <= 1'b0;
    end else if (output_load) begin
      if (spill) begin
        mac_tx_sop <= 1'b0;
        mac_tx_eop <= 1'b1;
      end else if (stage_eop && stage_bytes > 5'd12) begin
        mac_tx_sop <= stage_sop;
        mac_tx_eop <= 1'b0;
      end else begin
        mac_tx_sop <= stage_sop;
        mac_tx_eop <= stage_eop;
      end
    end
  end

endmodule
