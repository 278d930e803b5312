module tqe_wrd_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         offer,
  input  logic         header,
  input  logic         limit,
  input  logic         close,
  output logic         take,
  output logic         hold,
  input  logic [127:0] word_data,
  input  logic         word_eop,
  input  logic [3:0]   word_empty,
  input  logic         word_error,
  input  logic [23:0]  sid,
  input  logic [15:0]  oxid,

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
  input  logic         wrd_ready
);

  // Payload byte 0 is frame byte 24, lane 8 of word 1, so each beat joins the
  // high half of one word to the low half of the next. A last word with fewer
  // than four empty lanes still holds payload in its high half and gives a
  // second beat, for which the word stays in the FIFO register one cycle more.

  logic         started;
  logic         started_next;
  logic         split;
  logic         split_next;
  logic         out_free;
  logic         too_long;
  logic         ends;
  logic [3:0]   tail_empty;
  logic         tail_error;

  logic         send;
  logic         send_first;
  logic         send_last;
  logic         send_error;
  logic [3:0]   send_empty;
  logic         send_joined;
  logic         step;
  logic         header_load;
  logic         high_load;
  logic [63:0]  high;

  logic         data_clk;
  logic         high_clk;
  logic         offset_clk;
  logic         tag_clk;

  assign out_free = !wrd_valid || wrd_ready;
  assign hold = !out_free;

  // a frame over 2,140 bytes ends at its 2,140th byte
  assign too_long = limit && !(word_eop && word_empty >= 4'd4);
  assign ends = word_eop || too_long;
  assign tail_empty = too_long ? 4'd0 : word_empty;
  assign tail_error = too_long || word_error;

  always_comb begin
    take = 1'b0;
    send = 1'b0;
    send_first = 1'b0;
    send_last = 1'b0;
    send_error = 1'b0;
    send_empty = 4'd0;
    send_joined = 1'b0;
    step = 1'b0;
    header_load = 1'b0;
    high_load = 1'b0;
    started_next = started;
    split_next = split;

    if (close) begin
      if (!started)
        take = 1'b1;
      else if (out_free) begin
        send = 1'b1;
        send_last = 1'b1;
        send_error = 1'b1;
        send_empty = 4'd15;
        step = 1'b1;
        started_next = 1'b0;
        split_next = 1'b0;
        take = 1'b1;
      end
    end
    else if (offer && out_free) begin
      if (header) begin
        header_load = 1'b1;
        high_load = 1'b1;
        take = 1'b1;
        if (word_eop) begin
          send = 1'b1;
          send_first = 1'b1;
          send_last = 1'b1;
          send_error = word_error;
          send_empty = (word_empty == 4'd4) ? 4'd15 : word_empty + 4'd12;
        end
      end
      else if (split) begin
        send = 1'b1;
        send_last = 1'b1;
        send_error = tail_error;
        send_empty = tail_empty + 4'd12;
        step = 1'b1;
        started_next = 1'b0;
        split_next = 1'b0;
        take = 1'b1;
      end
      else begin
        send = 1'b1;
        send_joined = 1'b1;
        send_first = !started;
        step = started;
        if (ends && tail_empty >= 4'd4) begin
          send_last = 1'b1;
          send_error = tail_error;
          send_empty = tail_empty - 4'd4;
          started_next = 1'b0;
          take = 1'b1;
        end
        else if (ends) begin
          started_next = 1'b1;
          split_next = 1'b1;
        end
        else begin
          started_next = 1'b1;
          high_load = 1'b1;
          take = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      split <= 1'b0;
      wrd_valid <= 1'b0;
      wrd_first <= 1'b0;
      wrd_last <= 1'b0;
      wrd_error <= 1'b0;
      wrd_empty <= '0;
    end
    else begin
      started <= started_next;
      split <= split_next;
      if (send)
        wrd_valid <= 1'b1;
      else if (wrd_ready)
        wrd_valid <= 1'b0;
      if (send) begin
        wrd_first <= send_first;
        wrd_last <= send_last;
        wrd_error <= send_error;
        wrd_empty <= send_empty;
      end
    end
  end

  // beat data
  tqe_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wrd_data[127:64] <= send_joined ? word_data[63:0] : 64'd0;
    wrd_data[63:0] <= (send_joined || close) ? high : word_data[127:64];
  end

  tqe_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (high_load),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high <= word_data[127:64];
  end

  // frame fields shown with every beat
  tqe_clock_gate u_offset_gate (
    .clk     (clk),
    .enable  (header_load || step),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (header_load)
      wrd_offset <= {word_data[39:32], word_data[47:40], word_data[55:48], word_data[63:56]};
    else
      wrd_offset <= {wrd_offset[31:4] + 28'd1, wrd_offset[3:0]};
  end

  tqe_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (header_load),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    wrd_tag <= word_data[31:24];
  end

  assign wrd_sid = sid;
  assign wrd_oxid = oxid;

endmodule
