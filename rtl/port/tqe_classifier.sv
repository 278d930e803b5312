module tqe_classifier (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [127:0] fifo_data,
  input  logic         fifo_sop,
  input  logic         fifo_eop,
  input  logic [3:0]   fifo_empty,
  input  logic         fifo_error,
  input  logic         fifo_peer_down,

  output logic         cmd_offer,
  output logic [2:0]   cmd_index,
  output logic         cmd_close,
  input  logic         cmd_take,
  output logic         abts_offer,
  input  logic         abts_take,

  output logic         wrd_offer,
  output logic         wrd_header,
  output logic         wrd_limit,
  output logic         wrd_close,
  input  logic         wrd_take,
  input  logic         wrd_hold,

  output logic [23:0]  sid,
  output logic [15:0]  oxid,

  output logic         sts_rx_frame,
  output logic         sts_crc_error,
  output logic         sts_drop
);

  // Words 0 and 1 reload S_ID and OX_ID, which the write-data port shows with
  // every beat, so they wait while that port holds a beat not yet taken.

  typedef enum logic [1:0] {
    CLASS_COMMAND = 2'd0,
    CLASS_DATA    = 2'd1,
    CLASS_DROP    = 2'd2,
    CLASS_TAIL    = 2'd3
  } class_t;

  localparam logic [7:0] LIMIT_INDEX = 8'd133;

  class_t      frame_class;
  class_t      class_next;
  logic        open;
  logic [7:0]  index;

  logic        cut;
  logic        close_done;
  logic        start;
  logic        command_word;
  logic        data_word;
  logic        data_reject;
  logic        pop;
  logic        dropped;
  logic        counted;
  logic        sid_load;
  logic        oxid_load;
  logic        sid_clk;
  logic        oxid_clk;

  logic [7:0]  r_ctl;
  logic [7:0]  frame_type;
  logic        is_command;
  logic        is_data;
  logic        is_abts;
  logic        abts_next;
  logic        abts_word;
  logic        abts_good;

  assign r_ctl = fifo_data[7:0];
  assign frame_type = fifo_data[71:64];
  assign is_command = r_ctl == tqe_pkg::R_CTL_COMMAND && frame_type == tqe_pkg::TYPE_FC_NVME;
  assign is_data = r_ctl == tqe_pkg::R_CTL_DATA && frame_type == tqe_pkg::TYPE_FC_NVME;
  assign is_abts = r_ctl == tqe_pkg::R_CTL_ABTS && frame_type == tqe_pkg::TYPE_BASIC_LINK;

  // frame cut by a reset of the mac side or by a new sop
  assign cut = open && (fifo_peer_down || (fifo_valid && fifo_sop));
  assign cmd_close = cut && frame_class == CLASS_COMMAND;
  assign wrd_close = cut && frame_class == CLASS_DATA;
  assign close_done = (frame_class == CLASS_COMMAND) ? cmd_take :
                      (frame_class == CLASS_DATA) ? wrd_take : 1'b1;

  // word steering
  assign start = fifo_valid && fifo_sop && !open;
  assign command_word = fifo_valid && open && !cut && frame_class == CLASS_COMMAND;
  assign data_word = fifo_valid && open && !cut && frame_class == CLASS_DATA;

  // data frames need RX_ID below 256 and at least the header and CRC
  assign data_reject = index == 8'd1 && (fifo_data[23:16] != 8'd0 || (fifo_eop && fifo_empty >= 4'd4));

  assign cmd_offer = command_word && !(index == 8'd1 && wrd_hold);
  assign cmd_index = index[2:0];
  assign wrd_offer = data_word && !data_reject;
  assign wrd_header = index == 8'd1;
  assign wrd_limit = index == LIMIT_INDEX;

  // An ABTS runs in the drop class and is passed on at word 1 if that ends it
  // at 28 bytes. abts_next marks word 1 as the next word, to keep the word
  // index off the path to the cmd_ beat register's clock gate.
  assign abts_word = fifo_valid && open && abts_next && !fifo_sop && !fifo_peer_down;
  assign abts_good = fifo_eop && fifo_empty == 4'd4;
  assign abts_offer = abts_word && abts_good;

  always_comb begin
    pop = 1'b0;
    if (fifo_valid && !cut) begin
      if (!open)
        pop = !fifo_sop || !wrd_hold;
      else begin
        case (frame_class)
          CLASS_COMMAND:
            pop = cmd_offer && cmd_take;
          CLASS_DATA:
            pop = data_reject ? !wrd_hold : wrd_take;
          default:
            pop = !abts_offer || abts_take;
        endcase
      end
    end
  end

  assign fifo_ready = pop;

  // class
  always_comb begin
    class_next = frame_class;
    if (start)
      class_next = is_command ? CLASS_COMMAND : is_data ? CLASS_DATA : CLASS_DROP;
    else if (frame_class == CLASS_COMMAND && index == 8'd7)
      class_next = CLASS_DROP;
    else if (frame_class == CLASS_DATA && data_reject)
      class_next = CLASS_DROP;
    else if (frame_class == CLASS_DATA && index == LIMIT_INDEX)
      class_next = CLASS_TAIL;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      frame_class <= CLASS_DROP;
      index <= '0;
    end
    else if (cut) begin
      if (close_done)
        open <= 1'b0;
    end
    else if (pop) begin
      if (start || open) begin
        open <= !fifo_eop;
        frame_class <= class_next;
      end
      index <= start ? 8'd1 : index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      abts_next <= 1'b0;
    else if (pop)
      abts_next <= start && is_abts && !fifo_eop;
  end

  // header fields
  assign sid_load = pop && start;
  assign oxid_load = pop && (command_word || data_word) && index == 8'd1;

  tqe_clock_gate u_sid_gate (
    .clk     (clk),
    .enable  (sid_load),
    .scan_en (scan_en),
    .gclk    (sid_clk)
  );

  always_ff @(posedge sid_clk) begin
    sid <= {fifo_data[47:40], fifo_data[55:48], fifo_data[63:56]};
  end

  tqe_clock_gate u_oxid_gate (
    .clk     (clk),
    .enable  (oxid_load),
    .scan_en (scan_en),
    .gclk    (oxid_clk)
  );

  always_ff @(posedge oxid_clk) begin
    oxid <= {fifo_data[7:0], fifo_data[15:8]};
  end

  // status pulses
  // A frame counts when its eop is read. Frames cut by a reset or by a new sop
  // are not counted.
  assign counted = pop && fifo_eop && (open || start);

  always_comb begin
    case (frame_class)
      CLASS_COMMAND:
        dropped = !(index == 8'd7 && fifo_empty == 4'd4);
      CLASS_DATA:
        dropped = data_reject;
      CLASS_DROP:
        dropped = !abts_offer;
      default:
        dropped = 1'b0;
    endcase
    if (start)
      dropped = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_rx_frame <= 1'b0;
      sts_crc_error <= 1'b0;
      sts_drop <= 1'b0;
    end
    else begin
      sts_rx_frame <= counted;
      sts_crc_error <= counted && fifo_error;
      sts_drop <= counted && dropped;
    end
  end

endmodule
