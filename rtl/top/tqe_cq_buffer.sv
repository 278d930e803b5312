module tqe_cq_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ptr_init_busy,

  input  logic [127:0] be_cq_data,
  input  logic         be_cq_valid,
  output logic         be_cq_ready,

  output logic [127:0] cq_data,
  output logic         cq_valid,
  input  logic         cq_ready
);

  // input register
  logic         accept;
  logic         input_valid;
  logic [127:0] input_data;
  logic         input_clk;

  assign accept = be_cq_valid & be_cq_ready;

  tqe_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= be_cq_data;
  end

  // the macro takes one access a cycle and a write always wins
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic [8:0]   stored_next;
  logic         write;
  logic         read;
  logic         read_pending;
  logic [127:0] read_data;

  assign write = input_valid;
  assign read = ~input_valid & (stored != 9'd0) & ~read_pending & (~cq_valid | cq_ready);
  assign stored_next = stored + {8'd0, write} - {8'd0, read};

  tqe_sram_256x128 u_entries (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (write ? write_pointer : read_pointer),
    .write_data (input_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      be_cq_ready <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      read_pending <= 1'b0;
      cq_valid <= 1'b0;
    end else begin
      input_valid <= accept;
      // room for the entry in the input register and one more behind it
      be_cq_ready <= ~ptr_init_busy & (stored_next + {8'd0, accept} < 9'd255);
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      stored <= stored_next;
      read_pending <= read;
      if (read_pending)
        cq_valid <= 1'b1;
      else if (cq_ready)
        cq_valid <= 1'b0;
    end
  end

  // output register
  logic output_clk;

  tqe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cq_data <= read_data;
  end

endmodule
