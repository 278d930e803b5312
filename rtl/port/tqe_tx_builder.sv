module tqe_tx_builder
  import tqe_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] txr_data,
  input  logic         txr_last,
  input  logic         txr_valid,
  output logic         txr_ready,
  input  logic [23:0]  cfg_fcid,

  output logic [133:0] fifo_data,
  output logic         fifo_valid,
  input  logic         fifo_ready,
  input  logic         link_down,

  output logic         frame_queued
);

  logic         request_held;
  logic         emitting;
  logic [1:0]   word_index;
  logic         take;
  logic         take_first;
  logic         take_second;
  logic         push;
  logic         last_word;
  logic         first_clk;
  logic         second_clk;

  logic [23:0]  destination;
  logic [15:0]  originator;
  logic [15:0]  responder;
  logic         response;
  logic         extended;
  logic         link_service;
  logic         service_reject;
  logic         service_refuse;
  logic [31:0]  first_field;
  logic [31:0]  second_field;
  logic [127:0] completion;

  logic [7:0]   routing;
  logic [7:0]   frame_type;
  logic [23:0]  frame_control;
  logic [63:0]  payload_head;
  logic [127:0] word;
  logic         sop;
  logic [3:0]   empty;

  // request beats
  // A beat without txr_last always starts a request, and a txr_last beat is
  // used only after one, so a request cut by a link loss never pairs with
  // the next one.
  assign txr_ready = !rst && !link_down && !emitting;
  assign take = txr_valid && txr_ready;
  assign take_first = take && !txr_last;
  assign take_second = take && txr_last && request_held;

  always_ff @(posedge clk) begin
    if (rst || link_down) begin
      request_held <= 1'b0;
      emitting <= 1'b0;
      word_index <= 2'd0;
    end else begin
      if (take)
        request_held <= take_first;
      if (take_second) begin
        emitting <= 1'b1;
        word_index <= 2'd0;
      end else if (push) begin
        emitting <= !last_word;
        word_index <= word_index + 2'd1;
      end
    end
  end

  tqe_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (take_first),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    destination <= txr_data[23:0];
    originator <= txr_data[39:24];
    responder <= txr_data[55:40];
    response <= txr_data[56];
    extended <= txr_data[57] && txr_data[56];
    link_service <= txr_data[57] && !txr_data[56];
    service_reject <= txr_data[58];
    service_refuse <= txr_data[59];
    first_field <= txr_data[95:64];
    second_field <= txr_data[127:96];
  end

  tqe_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (take_second && extended),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    completion <= txr_data;
  end

  // frame words
  assign routing = link_service ? (service_reject ? R_CTL_BA_RJT : R_CTL_BA_ACC) :
                   response ? R_CTL_RESPONSE : R_CTL_TRANSFER_READY;
  assign frame_type = link_service ? TYPE_BASIC_LINK : TYPE_FC_NVME;
  assign frame_control = (response || link_service) ? F_CTL_RESPONSE : F_CTL_TRANSFER_READY;

  // payload bytes 0 to 7: offset and burst, zero, or the IU length and sequence;
  // BA_ACC gives OX_ID and RX_ID, BA_RJT its reason, unable to perform (0x09,
  // 0x00) or logical error with invalid OX_ID-RX_ID combination (0x03, 0x03)
  always_comb begin
    if (link_service)
      payload_head = service_reject ? (service_refuse ? 64'h00000000_00000900 : 64'h00000000_00030300) :
                     {responder[7:0], responder[15:8], originator[7:0], originator[15:8], 32'd0};
    else if (!response)
      payload_head = {byte_swap(second_field), byte_swap(first_field)};
    else if (extended)
      payload_head = {byte_swap(first_field), 32'h08000000};
    else
      payload_head = 64'd0;
  end

  always_comb begin
    case (word_index)
      2'd0:
        word = {32'd0, frame_control[7:0], frame_control[15:8], frame_control[23:16], frame_type,
                cfg_fcid[7:0], cfg_fcid[15:8], cfg_fcid[23:16], 8'd0,
                destination[7:0], destination[15:8], destination[23:16], routing};
      2'd1:
        word = {payload_head, 32'd0, responder[7:0], responder[15:8], originator[7:0], originator[15:8]};
      2'd2:
        word = {completion[63:0], 32'd0, extended ? byte_swap(second_field) : link_service ? 32'hFFFF0000 : 32'd0};
      default:
        word = {64'd0, completion[127:64]};
    endcase
  end

  assign sop = word_index == 2'd0;
  assign last_word = extended ? word_index == 2'd3 : (link_service && service_reject) ? word_index == 2'd1 : word_index == 2'd2;
  assign empty = extended ? 4'd8 : (link_service && service_reject) ? 4'd4 : 4'd12;

  assign fifo_valid = emitting;
  assign fifo_data = {sop, last_word, last_word ? empty : 4'd0, word};
  assign push = fifo_valid && fifo_ready;

  always_ff @(posedge clk) begin
    if (rst)
      frame_queued <= 1'b0;
    else
      frame_queued <= push && last_word;
  end

  function automatic logic [31:0] byte_swap(logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

endmodule
