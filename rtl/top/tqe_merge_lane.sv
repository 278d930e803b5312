module tqe_merge_lane #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // write data from the port's slice
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_empty,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [7:0]   in_tag,
  input  logic [15:0]  in_oxid,
  input  logic [23:0]  in_sid,
  input  logic [31:0]  in_offset,

  // admission lookup, answered in order
  output logic         look_valid,
  input  logic         look_ready,
  output logic [7:0]   look_tag,
  output logic [15:0]  look_oxid,
  output logic [23:0]  look_sid,
  input  logic         look_done,
  input  logic         look_admit,

  // packed beat at the head
  output logic         beat_valid,
  input  logic         beat_grant,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_count,
  output logic         beat_last,
  output logic         beat_error,
  output logic [7:0]   beat_tag,
  output logic [31:0]  beat_offset,

  // dropped frames, one note until counted
  output logic         drop_note,
  input  logic         drop_ack,

  // tags held by frames in the lane
  input  logic [7:0]   free_tag,
  output logic         free_hit,
  input  logic [7:0]   cpl_tag,
  output logic         cpl_hit,
  input  logic [7:0]   abort_tag,
  output logic         abort_hit,

  // a frame in the lane whose lookup has not been answered
  output logic         look_open
);

  localparam int INDEX = $clog2(DEPTH);
  localparam logic [INDEX-1:0] LAST_INDEX = INDEX'(DEPTH - 1);
  localparam logic [INDEX:0] FULL = (INDEX + 1)'(DEPTH);

  // beat entries, written one 128-bit half at a time
  logic [127:0]     entry_low [DEPTH];
  logic [127:0]     entry_high [DEPTH];
  logic [31:0]      entry_offset [DEPTH];
  logic             entry_first [DEPTH];
  logic [5:0]       entry_count [DEPTH];
  logic             entry_last [DEPTH];
  logic             entry_error [DEPTH];

  logic [INDEX-1:0] tail;
  logic [INDEX-1:0] head;
  logic [INDEX:0]   filled;
  logic             half;

  // one record per frame in the lane
  logic [7:0]       record_tag [DEPTH];
  logic [DEPTH-1:0] record_valid;
  logic [DEPTH-1:0] record_done;
  logic [DEPTH-1:0] record_admit;
  logic [INDEX-1:0] record_tail;
  logic [INDEX-1:0] record_head;
  logic [INDEX-1:0] record_answer;

  logic             forwarding;
  logic             take;
  logic             take_even;
  logic             take_odd;
  logic             commit;
  logic             head_valid;
  logic             head_first;
  logic             head_last;
  logic             head_decided;
  logic             head_admit;
  logic             drop_take;
  logic             pop;
  logic [5:0]       count;

  // input
  assign in_ready = ~rst & (half | (filled != FULL)) & (~in_first | ~look_valid);
  assign take = in_valid & in_ready;
  assign take_even = take & ~half;
  assign take_odd = take & half;
  assign commit = take & (half | in_last);
  assign count = {half, ~half, 4'd0} - {2'b00, in_empty};

  // head
  assign head_valid = filled != '0;
  assign head_first = entry_first[head];
  assign head_last = entry_last[head];
  assign head_decided = record_done[record_head];
  assign head_admit = record_admit[record_head];

  assign beat_valid = head_valid & (head_first ? head_decided & head_admit : forwarding);
  assign drop_take = head_valid & (head_first ? head_decided & ~head_admit & ~drop_note : ~forwarding);
  assign pop = beat_grant | drop_take;

  assign beat_data = {entry_high[head], entry_low[head]};
  assign beat_count = entry_count[head];
  assign beat_last = head_last;
  assign beat_error = entry_error[head];
  assign beat_offset = entry_offset[head];
  assign beat_tag = record_tag[record_head];

  // pointers and frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      filled <= '0;
      half <= 1'b0;
      record_tail <= '0;
      record_head <= '0;
      record_answer <= '0;
      record_valid <= '0;
      record_done <= '0;
      forwarding <= 1'b0;
      drop_note <= 1'b0;
      look_valid <= 1'b0;
    end else begin
      if (take)
        half <= take_even & ~in_last;
      if (commit)
        tail <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
      if (pop)
        head <= (head == LAST_INDEX) ? '0 : head + 1'b1;
      filled <= filled + (INDEX + 1)'(commit) - (INDEX + 1)'(pop);

      if (pop & head_first)
        forwarding <= beat_grant;

      if (drop_take & head_first)
        drop_note <= 1'b1;
      else if (drop_ack)
        drop_note <= 1'b0;

      if (take & in_first) begin
        record_valid[record_tail] <= 1'b1;
        record_done[record_tail] <= 1'b0;
        record_tail <= (record_tail == LAST_INDEX) ? '0 : record_tail + 1'b1;
      end
      if (look_done) begin
        record_done[record_answer] <= 1'b1;
        record_answer <= (record_answer == LAST_INDEX) ? '0 : record_answer + 1'b1;
      end
      if (pop & head_last) begin
        record_valid[record_head] <= 1'b0;
        record_head <= (record_head == LAST_INDEX) ? '0 : record_head + 1'b1;
      end

      if (take & in_first)
        look_valid <= 1'b1;
      else if (look_ready)
        look_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take & in_first)
      record_tag[record_tail] <= in_tag;
    if (look_done)
      record_admit[record_answer] <= look_admit;
  end

  // lookup request
  logic look_clk;

  tqe_clock_gate u_look_gate (
    .clk     (clk),
    .enable  (take & in_first),
    .scan_en (scan_en),
    .gclk    (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_tag <= in_tag;
    look_oxid <= in_oxid;
    look_sid <= in_sid;
  end

  // entry banks
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic low_clk;
    logic high_clk;
    logic end_clk;

    tqe_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (take_even & (tail == INDEX'(index))),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    tqe_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (take_odd & (tail == INDEX'(index))),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    tqe_clock_gate u_end_gate (
      .clk     (clk),
      .enable  (commit & (tail == INDEX'(index))),
      .scan_en (scan_en),
      .gclk    (end_clk)
    );

    logic [127:0] low;
    logic [127:0] high;
    logic [31:0]  offset;
    logic         first;
    logic [5:0]   bytes;
    logic         last;
    logic         error;

    always_ff @(posedge low_clk) begin
      low <= in_data;
      offset <= in_offset;
      first <= in_first;
    end

    always_ff @(posedge high_clk) begin
      high <= in_data;
    end

    always_ff @(posedge end_clk) begin
      bytes <= count;
      last <= in_last;
      error <= in_error & in_last;
    end

    assign entry_low[index] = low;
    assign entry_high[index] = high;
    assign entry_offset[index] = offset;
    assign entry_first[index] = first;
    assign entry_count[index] = bytes;
    assign entry_last[index] = last;
    assign entry_error[index] = error;
  end

  assign look_open = |(record_valid & ~record_done);

  // held tags: a frame whose lookup answered drop is only drained and holds none
  logic [DEPTH-1:0] record_holds;

  assign record_holds = record_valid & (~record_done | record_admit);

  always_comb begin
    free_hit = 1'b0;
    cpl_hit = 1'b0;
    abort_hit = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      free_hit = free_hit | (record_holds[index] & (record_tag[index] == free_tag));
      cpl_hit = cpl_hit | (record_holds[index] & (record_tag[index] == cpl_tag));
      abort_hit = abort_hit | (record_holds[index] & (record_tag[index] == abort_tag));
    end
  end

endmodule
