module tqe_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int MARK_BIT = WIDTH - 1
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_peer_down,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_marked,
  output logic             rd_peer_down
);

  // Both pointers are Johnson counters of DEPTH bits with 2*DEPTH states, so
  // exactly one bit changes per step at any depth, and a pointer DEPTH steps
  // ahead of another is its complement.

  // Each bit of a side's flush state is a flag of its own that crosses as it
  // is, so no decoded state enters a synchronizer. Both bits 0 is running.
  logic [1:0]       write_state;
  logic [1:0]       read_state;
  logic             flush_request;
  logic             write_release;
  logic             read_request;
  logic             read_down;

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] write_pointer_sync;
  logic [DEPTH-1:0] read_pointer_sync;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  logic             flush_request_sync;
  logic             read_request_sync;
  logic             read_down_sync;

  logic             full;
  logic             write_enable;
  logic             nonempty;
  logic             load;

  logic [WIDTH-1:0] selected [DEPTH];
  logic [DEPTH-1:0] marks;
  logic [DEPTH-1:0] row_clk;
  logic [WIDTH-1:0] read_word;
  logic             output_clk;

  // pointer crossings
  tqe_sync #(.WIDTH(DEPTH)) u_write_pointer_sync (
    .clk (rd_clk),
    .d   (write_pointer),
    .q   (write_pointer_sync)
  );

  tqe_sync #(.WIDTH(DEPTH)) u_read_pointer_sync (
    .clk (wr_clk),
    .d   (read_pointer),
    .q   (read_pointer_sync)
  );

  // flush handshake crossings
  tqe_sync #(.WIDTH(1)) u_flush_request_sync (
    .clk (rd_clk),
    .d   (flush_request),
    .q   (flush_request_sync)
  );

  tqe_sync #(.WIDTH(2)) u_read_state_sync (
    .clk (wr_clk),
    .d   ({read_down, read_request}),
    .q   ({read_down_sync, read_request_sync})
  );

  // write side flush
  // The write side leads every flush. It raises flush_request until the read
  // side answers read_down, clears its own pointer only then, because the
  // read side has stopped looking at it, and runs again once read_down falls.
  assign flush_request = write_state[0];
  assign write_release = write_state[1];

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_state[0] <= 1'b1;
      write_state[1] <= 1'b0;
    end else if (flush_request) begin
      write_state[0] <= !read_down_sync || read_request_sync;
      write_state[1] <= read_down_sync && !read_request_sync;
    end else if (write_release) begin
      write_state[0] <= read_request_sync;
      write_state[1] <= !read_request_sync && read_down_sync;
    end else begin
      write_state[0] <= read_request_sync || read_down_sync;
    end
  end

  assign wr_peer_down = flush_request || write_release;

  // write side
  assign full = write_pointer == ~read_pointer_sync;
  assign wr_ready = !wr_peer_down && !full && !wr_rst;
  assign write_enable = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (flush_request && read_down_sync)
      write_pointer <= '0;
    else if (write_enable)
      write_pointer <= {write_pointer[DEPTH-2:0], ~write_pointer[DEPTH-1]};
  end

  assign write_select[0] = write_pointer[0] == write_pointer[DEPTH-1];
  for (genvar row = 1; row < DEPTH; row++) begin : g_write_select
    assign write_select[row] = write_pointer[row] != write_pointer[row-1];
  end

  // storage
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    tqe_clock_gate u_row_gate (
      .clk     (wr_clk),
      .enable  (write_enable && write_select[row]),
      .scan_en (scan_en),
      .gclk    (row_clk[row])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge row_clk[row]) begin
      entry <= wr_data;
    end

    assign selected[row] = entry & {WIDTH{read_select[row]}};
    assign marks[row] = entry[MARK_BIT];
  end

  // read side flush
  // A read reset waits with read_request and its pointer held, so that the
  // write side never sees the pointer jump while it may still be using it.
  assign read_request = read_state[0];
  assign read_down = read_state[1];

  always_ff @(posedge rd_clk) begin
    if (read_down) begin
      read_state[0] <= 1'b0;
      read_state[1] <= flush_request_sync || rd_rst || write_pointer_sync != '0;
    end else if (read_request) begin
      read_state[0] <= !flush_request_sync;
      read_state[1] <= flush_request_sync;
    end else begin
      read_state[0] <= !flush_request_sync && rd_rst;
      read_state[1] <= flush_request_sync;
    end
  end

  assign rd_peer_down = read_request || read_down;

  // read side
  assign nonempty = read_pointer != write_pointer_sync;
  assign load = !rd_peer_down && !rd_rst && nonempty && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk) begin
    if (read_down)
      read_pointer <= '0;
    else if (load)
      read_pointer <= {read_pointer[DEPTH-2:0], ~read_pointer[DEPTH-1]};
  end

  assign read_select[0] = read_pointer[0] == read_pointer[DEPTH-1];
  for (genvar row = 1; row < DEPTH; row++) begin : g_read_select
    assign read_select[row] = read_pointer[row] != read_pointer[row-1];
  end

  always_comb begin
    read_word = '0;
    for (int row = 0; row < DEPTH; row++)
      read_word = read_word | selected[row];
  end

  // marked word waiting
  // Step k of a pointer flips bit k mod DEPTH, so the bits in which the two
  // pointers differ are exactly the rows that hold words.
  assign rd_marked = (rd_valid && rd_data[MARK_BIT]) || |(marks & (write_pointer_sync ^ read_pointer));

  // read register
  always_ff @(posedge rd_clk) begin
    if (rd_rst || flush_request_sync || rd_peer_down)
      rd_valid <= 1'b0;
    else if (load)
      rd_valid <= 1'b1;
    else if (rd_ready)
      rd_valid <= 1'b0;
  end

  tqe_clock_gate u_output_gate (
    .clk     (rd_clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= read_word;
  end

endmodule
