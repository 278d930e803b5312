package tqe_pkg;

  // stream words
  localparam int WORD_BYTES = 16;
  localparam int HEADER_BYTES = 24;
  localparam int CRC_BYTES = 4;

  // frame header codes
  localparam logic [7:0] R_CTL_DATA = 8'h01;
  localparam logic [7:0] R_CTL_TRANSFER_READY = 8'h05;
  localparam logic [7:0] R_CTL_COMMAND = 8'h06;
  localparam logic [7:0] R_CTL_RESPONSE = 8'h07;
  localparam logic [7:0] TYPE_FC_NVME = 8'h28;
  localparam logic [7:0] R_CTL_ABTS = 8'h81;
  localparam logic [7:0] R_CTL_BA_ACC = 8'h84;
  localparam logic [7:0] R_CTL_BA_RJT = 8'h85;
  localparam logic [7:0] TYPE_BASIC_LINK = 8'h00;
  localparam logic [23:0] F_CTL_TRANSFER_READY = 24'h890000;
  localparam logic [23:0] F_CTL_RESPONSE = 24'h990000;

  // reflected CRC-32 and the state left after a good frame and its CRC
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

endpackage
