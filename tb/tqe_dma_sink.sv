module tqe_dma_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast,
  input  logic [7:0]   tid,
  input  logic [32:0]  tuser,
  input  logic         tvalid,
  output logic         tready
);

  import tqe_model_pkg::*;

  int reset_cycles;
  bit armed;
  bit held;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic [42:0] held_side;
  longint beats;
  longint window_beats;
  longint window_cycles;
  bit measuring;

  initial begin
    tready = 0;
    armed = 0;
    held = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        reset_cycles++;
        armed = 1;
        if (tvalid && reset_cycles > 5)
          model.fail("dma_tvalid high while the core is in reset");
        held = 0;
      end
      else begin
        reset_cycles = 0;
        if (measuring)
          window_cycles++;
        if (armed) begin
          if (held && (!tvalid || tdata != held_data || tkeep != held_keep || {tlast, tid, tuser} != held_side))
            model.fail("DMA beat changed or withdrawn before it was taken");
          held = tvalid && !tready;
          held_data = tdata;
          held_keep = tkeep;
          held_side = {tlast, tid, tuser};
          if (tvalid && tready) begin
            beats++;
            if (measuring)
              window_beats++;
            model.dma_beat(tdata, tkeep, tlast, int'(tid), tuser);
          end
        end
      end

      @(negedge clk);
      if (!rst_n)
        tready = 0;
      else if (model.dma_ready_percent >= 100)
        tready = 1;
      else
        tready = model.rng.chance(model.dma_ready_percent);
    end
  end

endmodule
