module tqe_merge #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // write data of the four ports, after their slices
  input  logic [3:0]   wrd_valid,
  output logic [3:0]   wrd_ready,
  input  logic [511:0] wrd_data,
  input  logic [15:0]  wrd_empty,
  input  logic [3:0]   wrd_first,
  input  logic [3:0]   wrd_last,
  input  logic [3:0]   wrd_error,
  input  logic [31:0]  wrd_tag,
  input  logic [63:0]  wrd_oxid,
  input  logic [95:0]  wrd_sid,
  input  logic [127:0] wrd_offset,

  // admission lookups to the tracker
  output logic [3:0]   look_valid,
  input  logic [3:0]   look_ready,
  output logic [31:0]  look_tag,
  output logic [63:0]  look_oxid,
  output logic [95:0]  look_sid,
  input  logic [3:0]   look_done,
  input  logic         look_admit,
  output logic [3:0]   look_open,

  // abort closing beats from the tracker
  input  logic         abort_valid,
  output logic         abort_ready,
  input  logic [7:0]   abort_tag,

  // failed frames to the tracker
  output logic         fail_valid,
  output logic [7:0]   fail_tag,

  // tag free check
  input  logic [7:0]   free_tag,
  output logic         free_ready,
  input  logic         close_hold,

  // completion check
  input  logic [7:0]   cpl_tag,
  output logic         cpl_clear,

  output logic         cnt_data_drop,

  // dma stream
  output logic [255:0] dma_tdata,
  output logic [31:0]  dma_tkeep,
  output logic         dma_tlast,
  output logic [7:0]   dma_tid,
  output logic [32:0]  dma_tuser,
  output logic         dma_tvalid,
  input  logic         dma_tready
);

  localparam int SOURCES = 5;
  localparam int ABORT = 4;

  logic [3:0]         beat_valid;
  logic [3:0]         beat_grant;
  logic [255:0]       beat_data [4];
  logic [5:0]         beat_count [4];
  logic [3:0]         beat_last;
  logic [3:0]         beat_error;
  logic [7:0]         beat_tag [4];
  logic [31:0]        beat_offset [4];
  logic [3:0]         drop_note;
  logic [3:0]         drop_ack;
  logic [3:0]         free_hit;
  logic [3:0]         cpl_hit;
  logic [3:0]         abort_hit;

  for (genvar port = 0; port < 4; port++) begin : g_lane
    tqe_merge_lane #(
      .DEPTH (DEPTH)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .in_valid    (wrd_valid[port]),
      .in_ready    (wrd_ready[port]),
      .in_data     (wrd_data[128*port +: 128]),
      .in_empty    (wrd_empty[4*port +: 4]),
      .in_first    (wrd_first[port]),
      .in_last     (wrd_last[port]),
      .in_error    (wrd_error[port]),
      .in_tag      (wrd_tag[8*port +: 8]),
      .in_oxid     (wrd_oxid[16*port +: 16]),
      .in_sid      (wrd_sid[24*port +: 24]),
      .in_offset   (wrd_offset[32*port +: 32]),
      .look_valid  (look_valid[port]),
      .look_ready  (look_ready[port]),
      .look_tag    (look_tag[8*port +: 8]),
      .look_oxid   (look_oxid[16*port +: 16]),
      .look_sid    (look_sid[24*port +: 24]),
      .look_done   (look_done[port]),
      .look_admit  (look_admit),
      .beat_valid  (beat_valid[port]),
      .beat_grant  (beat_grant[port]),
      .beat_data   (beat_data[port]),
      .beat_count  (beat_count[port]),
      .beat_last   (beat_last[port]),
      .beat_error  (beat_error[port]),
      .beat_tag    (beat_tag[port]),
      .beat_offset (beat_offset[port]),
      .drop_note   (drop_note[port]),
      .drop_ack    (drop_ack[port]),
      .free_tag    (free_tag),
      .free_hit    (free_hit[port]),
      .cpl_tag     (cpl_tag),
      .cpl_hit     (cpl_hit[port]),
      .abort_tag   (abort_tag),
      .abort_hit   (abort_hit[port]),
      .look_open   (look_open[port])
    );
  end

  // round robin per beat over the lanes and the abort source; an abort
  // closing beat waits until no lane holds a frame of its tag
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] pick;
  logic               load;

  assign request = {abort_valid & ~|abort_hit, beat_valid};
  assign load = ~dma_tvalid | dma_tready;

  tqe_round_robin #(
    .WIDTH (SOURCES)
  ) u_beat_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .advance (load),
    .pick    (pick)
  );

  assign beat_grant = load ? pick[3:0] : 4'b0000;
  assign abort_ready = load & pick[ABORT];

  // selected beat
  logic [255:0] next_data;
  logic [5:0]   next_count;
  logic         next_last;
  logic         next_error;
  logic [7:0]   next_tag;
  logic [31:0]  next_offset;
  logic [31:0]  next_keep;

  always_comb begin
    next_data = '0;
    next_count = '0;
    next_last = pick[ABORT];
    next_error = pick[ABORT];
    next_tag = pick[ABORT] ? abort_tag : 8'd0;
    next_offset = '0;
    for (int port = 0; port < 4; port++) begin
      if (pick[port]) begin
        next_data = next_data | beat_data[port];
        next_count = next_count | beat_count[port];
        next_last = next_last | beat_last[port];
        next_error = next_error | beat_error[port];
        next_tag = next_tag | beat_tag[port];
        next_offset = next_offset | beat_offset[port];
      end
    end
    for (int lane = 0; lane < 32; lane++)
      next_keep[lane] = 6'(lane) < next_count;
  end

  // output register
  logic output_clk;

  tqe_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (load & |request),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dma_tdata <= next_data;
    dma_tkeep <= next_keep;
    dma_tid <= next_tag;
    dma_tuser <= {next_error & next_last, next_offset};
  end

  // dma_tlast is a framing flag seen by the DMA engine, so it is reset
  always_ff @(posedge clk) begin
    if (rst) begin
      dma_tvalid <= 1'b0;
      dma_tlast <= 1'b0;
      fail_valid <= 1'b0;
    end else begin
      if (load)
        dma_tvalid <= |request;
      if (load & |request)
        dma_tlast <= next_last;
      fail_valid <= |(beat_grant & beat_last & beat_error);
    end
  end

  always_ff @(posedge clk) begin
    fail_tag <= next_tag;
  end

  // a tag is not freed while a lane or the output register holds its frame,
  // or while its closing beat waits
  assign free_ready = ~|free_hit & ~(dma_tvalid & (dma_tid == free_tag)) & ~close_hold;

  // the same for the tag of the completion that waits to be read
  assign cpl_clear = ~|cpl_hit & ~(dma_tvalid & (dma_tid == cpl_tag));

  // drop count, one lane per cycle
  tqe_round_robin #(
    .WIDTH (4)
  ) u_drop_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (drop_note),
    .advance (1'b1),
    .pick    (drop_ack)
  );

  always_ff @(posedge clk) begin
    if (rst)
      cnt_data_drop <= 1'b0;
    else
      cnt_data_drop <= |drop_note;
  end

endmodule
