module tqe_sq_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [511:0] write_entry,

  output logic [511:0] be_sq_data,
  output logic         be_sq_valid,
  input  logic         be_sq_ready
);

  // Pointers carry a ninth bit, because every tag can hold an entry. A read
  // is issued only into an empty output register and never in a commit
  // cycle. One entry per three cycles is above the line-rate commit rate of
  // one per 4.5, and commits come at most every other cycle, so a burst
  // waits here.
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         pending;
  logic         issue;
  logic         returning;
  logic [7:0]   address;
  logic [511:0] read_entry;

  assign pending = write_pointer != read_pointer;
  assign issue = pending & ~returning & ~be_sq_valid & ~write_valid;
  assign address = write_valid ? write_pointer[7:0] : read_pointer[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      returning <= 1'b0;
      be_sq_valid <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 1'b1;
      if (issue)
        read_pointer <= read_pointer + 1'b1;
      returning <= issue;
      if (returning)
        be_sq_valid <= 1'b1;
      else if (be_sq_ready)
        be_sq_valid <= 1'b0;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_macro
    tqe_sram_256x128 u_entry (
      .clk        (clk),
      .enable     (write_valid | issue),
      .write      (write_valid),
      .address    (address),
      .write_data (write_entry[128*quarter +: 128]),
      .read_data  (read_entry[128*quarter +: 128])
    );
  end

  // output register
  logic output_clk;

  tqe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (returning),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    be_sq_data <= read_entry;
  end

endmodule
