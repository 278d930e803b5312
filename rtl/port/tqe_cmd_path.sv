module tqe_cmd_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         offer,
  input  logic [2:0]   index,
  input  logic         close,
  output logic         take,
  input  logic         abts_offer,
  output logic         abts_take,
  input  logic [127:0] word_data,
  input  logic         word_eop,
  input  logic [3:0]   word_empty,
  input  logic         word_error,
  input  logic [23:0]  sid,
  input  logic [15:0]  oxid,

  output logic [127:0] cmd_data,
  output logic         cmd_last,
  output logic         cmd_error,
  output logic         cmd_valid,
  input  logic         cmd_ready
);

  // Beats 0 and 1 both leave while word 3 is read. Beat 4 (word 6) is loaded
  // with valid low and released by word 7, which settles length and CRC.
  // Once a beat has left, a frame that ends early or is cut is completed to
  // five beats, the last with the error bit.

  logic [2:0]   beat;
  logic [2:0]   beat_next;
  logic         fill;
  logic         fill_next;
  logic         out_free;
  logic         load_summary;
  logic         load_word;
  logic         send;
  logic         send_last;
  logic         send_error;
  logic         hold_last;
  logic         release_held;
  logic         release_error;
  logic         flags_load;
  logic         fields_load;
  logic         fields_clk;
  logic         data_clk;
  logic         load_abts;

  logic         write_flag;
  logic         read_flag;
  logic [6:0]   queue;
  logic [31:0]  length;
  logic [127:0] summary;
  logic [127:0] abts_beat;

  assign out_free = !cmd_valid || cmd_ready;

  always_comb begin
    take = 1'b0;
    load_summary = 1'b0;
    load_word = 1'b0;
    send = 1'b0;
    send_last = 1'b0;
    send_error = 1'b0;
    hold_last = 1'b0;
    release_held = 1'b0;
    release_error = 1'b0;
    flags_load = 1'b0;
    fields_load = 1'b0;
    beat_next = beat;
    fill_next = fill;

    if (fill) begin
      if (out_free) begin
        send = 1'b1;
        send_last = beat == 3'd4;
        send_error = beat == 3'd4;
        beat_next = (beat == 3'd4) ? 3'd0 : beat + 3'd1;
        fill_next = beat != 3'd4;
      end
    end
    else if (close) begin
      if (beat == 3'd0)
        take = 1'b1;
      else if (beat == 3'd5) begin
        release_held = 1'b1;
        release_error = 1'b1;
        beat_next = 3'd0;
        take = 1'b1;
      end
      else
        fill_next = 1'b1;
    end
    else if (offer) begin
      case (index)
        3'd1: begin
          flags_load = 1'b1;
          take = 1'b1;
        end
        3'd2: begin
          fields_load = 1'b1;
          take = 1'b1;
        end
        3'd3: begin
          if (beat == 3'd0 && word_eop)
            take = 1'b1;
          else if (out_free) begin
            send = 1'b1;
            if (beat == 3'd0) begin
              load_summary = 1'b1;
              beat_next = 3'd1;
            end
            else begin
              load_word = 1'b1;
              beat_next = 3'd2;
              take = 1'b1;
            end
          end
        end
        3'd4, 3'd5: begin
          if (out_free) begin
            load_word = 1'b1;
            send = 1'b1;
            beat_next = beat + 3'd1;
            fill_next = word_eop;
            take = 1'b1;
          end
        end
        3'd6: begin
          if (out_free) begin
            load_word = 1'b1;
            take = 1'b1;
            if (word_eop) begin
              send = 1'b1;
              send_last = 1'b1;
              send_error = 1'b1;
              beat_next = 3'd0;
            end
            else begin
              hold_last = 1'b1;
              beat_next = 3'd5;
            end
          end
        end
        3'd7: begin
          release_held = 1'b1;
          release_error = word_error || !(word_eop && word_empty == 4'd4);
          beat_next = 3'd0;
          take = 1'b1;
        end
        default:
          take = 1'b1;
      endcase
    end
    else if (abts_offer) begin
      if (out_free) begin
        send = 1'b1;
        send_last = 1'b1;
        send_error = word_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      fill <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_last <= 1'b0;
      cmd_error <= 1'b0;
    end
    else begin
      beat <= beat_next;
      fill <= fill_next;
      if (send || release_held)
        cmd_valid <= 1'b1;
      else if (cmd_ready)
        cmd_valid <= 1'b0;
      if (send || hold_last)
        cmd_last <= send_last || hold_last;
      if (send)
        cmd_error <= send_error;
      else if (release_held)
        cmd_error <= release_error;
    end
  end

  // header summary fields
  always_ff @(posedge clk) begin
    if (flags_load) begin
      write_flag <= word_data[104];
      read_flag <= word_data[105];
    end
  end

  tqe_clock_gate u_fields_gate (
    .clk     (clk),
    .enable  (fields_load),
    .scan_en (scan_en),
    .gclk    (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    queue <= word_data[62:56];
    length <= {word_data[103:96], word_data[111:104], word_data[119:112], word_data[127:120]};
  end

  assign summary = {
    20'd0,
    word_data[9:8],
    word_data[7:0],
    read_flag,
    write_flag,
    length,
    word_data[31:16],
    1'b0,
    queue,
    oxid,
    sid
  };

  // ABTS beat: S_ID, OX_ID and RX_ID from word 1, marker in the top bit. An
  // ABTS never meets a command word or a close, so its load and take skip
  // their priority and stay short from cmd_ready.
  assign load_abts = abts_offer && !fill && out_free;
  assign abts_take = load_abts;

  assign abts_beat = {
    1'b1,
    71'd0,
    word_data[23:16],
    word_data[31:24],
    word_data[7:0],
    word_data[15:8],
    sid
  };

  // beat register
  tqe_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load_summary || load_word || load_abts),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cmd_data <= load_summary ? summary : abts_offer ? abts_beat : word_data;
  end

endmodule
