module tqe_rx_mac (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] mac_rx_data,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic [3:0]   mac_rx_empty,
  input  logic         mac_rx_valid,
  output logic         mac_rx_ready,

  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [127:0] fifo_data,
  output logic         fifo_sop,
  output logic         fifo_eop,
  output logic [3:0]   fifo_empty,
  output logic         fifo_error,
  input  logic         fifo_peer_down
);

  // The check runs the CRC over the whole frame, its own CRC field included,
  // with the unused top lanes of the last word fed as zeros. A good frame then
  // leaves the residue advanced by those zero bytes, one constant per empty.
  function automatic logic [15:0][31:0] check_values();
    logic [15:0][31:0] values;
    logic [31:0] state;
    state = tqe_pkg::CRC_RESIDUE;
    for (int empty = 0; empty < 16; empty++) begin
      values[empty] = state;
      for (int position = 0; position < 8; position++) begin
        if (state[0])
          state = (state >> 1) ^ tqe_pkg::CRC_POLYNOMIAL;
        else
          state = state >> 1;
      end
    end
    return values;
  endfunction

  localparam logic [15:0][31:0] CHECK = check_values();

  logic         input_valid;
  logic [127:0] input_data;
  logic         input_sop;
  logic         input_eop;
  logic [3:0]   input_empty;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [3:0]   skid_empty;

  logic         in_frame;
  logic         keep;
  logic         write;
  logic         drain;
  logic         accept;
  logic         input_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         input_clk;
  logic         skid_clk;
  logic         crc_clk;

  logic [127:0] masked;
  logic [31:0]  crc_start;
  logic [31:0]  crc_next;
  logic [31:0]  crc_state;

  // word flow
  // The input register drains into the FIFO or is dropped outside a frame. A
  // word taken while it is blocked waits in the skid register, so ready can be
  // a flop and the FIFO still fills to its last entry.
  assign accept = mac_rx_valid && mac_rx_ready;
  assign keep = input_sop || in_frame;
  assign write = input_valid && keep && fifo_ready;
  assign drain = input_valid && (!keep || fifo_ready);
  assign input_load = (!input_valid || drain) && (skid_valid || accept);
  assign skid_load = accept && input_valid && !drain;
  assign skid_valid_next = skid_load || (skid_valid && !input_load);

  always_ff @(posedge clk) begin
    if (rst || fifo_peer_down) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      mac_rx_ready <= 1'b0;
    end
    else begin
      if (input_load)
        input_valid <= 1'b1;
      else if (drain)
        input_valid <= 1'b0;
      skid_valid <= skid_valid_next;
      mac_rx_ready <= !skid_valid_next;
    end
  end

  // framing
  always_ff @(posedge clk) begin
    if (rst || fifo_peer_down)
      in_frame <= 1'b0;
    else if (write)
      in_frame <= !input_eop;
  end

  // input and skid registers
  tqe_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (input_load),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (skid_valid) begin
      input_data <= skid_data;
      input_sop <= skid_sop;
      input_eop <= skid_eop;
      input_empty <= skid_empty;
    end
    else begin
      input_data <= mac_rx_data;
      input_sop <= mac_rx_sop;
      input_eop <= mac_rx_eop;
      input_empty <= mac_rx_empty;
    end
  end

  tqe_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= mac_rx_data;
    skid_sop <= mac_rx_sop;
    skid_eop <= mac_rx_eop;
    skid_empty <= mac_rx_empty;
  end

  // crc check
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (input_eop && 5'(lane) >= 5'd16 - 5'(input_empty))
        masked[8*lane +: 8] = 8'd0;
      else
        masked[8*lane +: 8] = input_data[8*lane +: 8];
    end
  end

  assign crc_start = input_sop ? 32'hFFFFFFFF : crc_state;

  tqe_crc32 u_crc (
    .crc_in  (crc_start),
    .data    (masked),
    .bytes   (5'd16),
    .crc_out (crc_next)
  );

  tqe_clock_gate u_crc_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= crc_next;
  end

  // fifo word
  assign fifo_valid = input_valid && keep && !fifo_peer_down;
  assign fifo_data = input_data;
  assign fifo_sop = input_sop;
  assign fifo_eop = input_eop;
  assign fifo_empty = input_eop ? input_empty : 4'd0;
  assign fifo_error = input_eop && crc_next != CHECK[input_empty];

endmodule
