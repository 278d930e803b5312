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
  input  logic         cq_ready,

  // the entry behind the head, for the builder's early tracker read
  output logic [7:0]   cq_next_tag,
  output logic         cq_next_valid,
  output logic         cq_next_fresh,

  // entries the response builder sets aside come back to the tail
  input  logic [127:0] back_data,
  input  logic         back_valid,
  input  logic         back_new,
  output logic         back_ready,
  output logic         room
);

  // input register; the bits the builder uses as marks are cleared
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
    input_data <= {be_cq_data[127:113], 9'd0, be_cq_data[103:0]};
  end

  // The macro takes one access a cycle: the input register first, then an
  // entry coming back, then a read. Held counts every entry in the macro,
  // the input register, the read and the two output registers, so an entry
  // taken from the head always finds its place again. The back-end may fill
  // all 256, one completion per tag, and a reject to be set aside takes one
  // as soon as it waits for its write.
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;
  logic [8:0]   stored_next;
  logic [8:0]   held;
  logic [8:0]   held_next;
  logic [8:0]   held_ahead;
  logic         write;
  logic         returned;
  logic         pop;
  logic         consumed;
  logic         read;
  logic         read_pending;
  logic [127:0] read_data;
  logic         next_valid;
  logic [127:0] next_data;

  assign back_ready = back_valid & ~input_valid;
  assign write = input_valid | back_valid;
  assign pop = cq_valid & cq_ready;
  assign read = ~write & (stored != 9'd0) & ~read_pending & (~next_valid | cq_ready);
  assign stored_next = stored + {8'd0, write} - {8'd0, read};
  assign returned = back_ready & ~back_new;
  assign consumed = pop & ~returned;
  assign held_next = held + {8'd0, accept} + {8'd0, back_ready & back_new} - {8'd0, consumed};
  assign held_ahead = held_next + {8'd0, back_valid & back_new & ~back_ready};
  assign room = held < 9'd254;

  tqe_sram_256x128 u_entries (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (write ? write_pointer : read_pointer),
    .write_data (input_valid ? input_data : back_data),
    .read_data  (read_data)
  );

  // output registers: the head, and the next entry behind it
  logic head_from_next;
  logic head_from_read;
  logic next_from_read;

  assign head_from_next = pop & next_valid;
  assign head_from_read = read_pending & (~cq_valid | (pop & ~next_valid));
  assign next_from_read = read_pending & ~head_from_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      be_cq_ready <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      held <= 9'd0;
      read_pending <= 1'b0;
      cq_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      input_valid <= accept;
      be_cq_ready <= ~ptr_init_busy & (held_ahead < 9'd256);
      if (write)
        write_pointer <= write_pointer + 8'd1;
      if (read)
        read_pointer <= read_pointer + 8'd1;
      stored <= stored_next;
      held <= held_next;
      read_pending <= read;
      if (head_from_next | head_from_read)
        cq_valid <= 1'b1;
      else if (cq_ready)
        cq_valid <= 1'b0;
      if (next_from_read)
        next_valid <= 1'b1;
      else if (pop)
        next_valid <= 1'b0;
    end
  end

  logic output_clk;
  logic next_clk;

  tqe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (head_from_next | head_from_read),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cq_data <= next_valid ? next_data : read_data;
  end

  tqe_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (next_from_read),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= read_data;
  end

  assign cq_next_tag = next_data[103:96];
  assign cq_next_valid = next_valid;
  assign cq_next_fresh = ~next_data[112] & ~next_data[104];

endmodule
