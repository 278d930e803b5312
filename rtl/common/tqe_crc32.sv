module tqe_crc32 (
  input  logic [31:0]  crc_in,
  input  logic [127:0] data,
  input  logic [4:0]   bytes,
  output logic [31:0]  crc_out
);

  // bit-serial reference, byte 0 first and each byte from bit 0
  function automatic logic [31:0] serial(logic [31:0] state, logic [127:0] word);
    logic [31:0] next;
    next = state;
    for (int position = 0; position < 128; position++) begin
      if (next[0] ^ word[position])
        next = (next >> 1) ^ tqe_pkg::CRC_POLYNOMIAL;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  // zero bits stepped back out of a state
  function automatic logic [31:0] unroll(logic [31:0] state, int count);
    logic [31:0] previous;
    previous = state;
    for (int position = 0; position < count; position++) begin
      if (previous[31])
        previous = ((previous ^ tqe_pkg::CRC_POLYNOMIAL) << 1) | 32'd1;
      else
        previous = previous << 1;
    end
    return previous;
  endfunction

  // row masks over {crc_in, data}
  function automatic logic [31:0][159:0] word_matrix();
    logic [31:0][159:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int input_bit = 0; input_bit < 160; input_bit++) begin
      if (input_bit < 128)
        column = serial(32'd0, 128'd1 << input_bit);
      else
        column = serial(32'd1 << (input_bit - 128), 128'd0);
      for (int row = 0; row < 32; row++)
        rows[row][input_bit] = column[row];
    end
    return rows;
  endfunction

  // row masks undoing 8*count zero bits
  function automatic logic [31:0][31:0] unroll_matrix(int count);
    logic [31:0][31:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = unroll(32'd1 << input_bit, 8 * count);
      for (int row = 0; row < 32; row++)
        rows[row][input_bit] = column[row];
    end
    return rows;
  endfunction

  localparam logic [31:0][159:0] WORD = word_matrix();
  localparam logic [31:0][31:0] UNROLL1 = unroll_matrix(1);
  localparam logic [31:0][31:0] UNROLL2 = unroll_matrix(2);
  localparam logic [31:0][31:0] UNROLL4 = unroll_matrix(4);
  localparam logic [31:0][31:0] UNROLL8 = unroll_matrix(8);

  // The unused top bytes are fed as zeros, and the zero bytes are then taken
  // back out of the state, so one full-word matrix serves every count.
  logic [127:0] masked;
  logic [3:0]   skip;
  logic [31:0]  full;
  logic [31:0]  stage1;
  logic [31:0]  stage2;
  logic [31:0]  stage4;
  logic [31:0]  stage8;

  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      masked[8*lane +: 8] = (5'(lane) < bytes) ? data[8*lane +: 8] : 8'd0;
  end

  assign skip = 4'd0 - bytes[3:0];

  always_comb begin
    for (int row = 0; row < 32; row++)
      full[row] = ^(WORD[row] & {crc_in, masked});
  end

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      stage1[row] = skip[0] ? ^(UNROLL1[row] & full) : full[row];
    end
    for (int row = 0; row < 32; row++) begin
      stage2[row] = skip[1] ? ^(UNROLL2[row] & stage1) : stage1[row];
    end
    for (int row = 0; row < 32; row++) begin
      stage4[row] = skip[2] ? ^(UNROLL4[row] & stage2) : stage2[row];
    end
    for (int row = 0; row < 32; row++) begin
      stage8[row] = skip[3] ? ^(UNROLL8[row] & stage4) : stage4[row];
    end
  end

  assign crc_out = (bytes == 5'd0) ? crc_in : stage8;

endmodule
