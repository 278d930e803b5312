module tqe_backend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] sq_data,
  input  logic         sq_valid,
  output logic         sq_ready,
  output logic [127:0] cq_data,
  output logic         cq_valid,
  input  logic         cq_ready
);

  import tqe_model_pkg::*;

  longint cycle;
  int reset_cycles;
  bit armed;
  bit sq_held;
  logic [511:0] sq_held_data;
  realtime sq_valid_since;
  bit sq_valid_seen;
  bit cq_taken;
  bit sq_taken;
  tqe_cq_entry current;
  tqe_command command;
  int cq_ready_during_reset;
  longint sq_count;
  longint cq_count;
  longint cq_busy_cycles;
  realtime reset_end_time;

  function automatic bit ready_to_complete(tqe_command waiting);
    if (waiting.cpl_hold)
      return 0;
    if (waiting.cpl_wait_data && !waiting.orphaned && !waiting.uncertain && !waiting.abort_sent &&
        (waiting.frames_queued < waiting.frames_planned || waiting.frames_closed < waiting.frames_queued))
      return 0;
    // a back-end that completes a write only once the DMA engine has its data or its closing beat
    if (model.backend_waits_dma && waiting.write && waiting.length != 0 && waiting.tag >= 0 &&
        !model.dma_tag_closed[waiting.tag] && model.dma_tag_bytes[waiting.tag] < longint'(waiting.length))
      return 0;
    if (waiting.cpl_ready_time == 0)
      waiting.cpl_ready_time = model.backend_overlap ? waiting.sq_time : now_ns();
    return now_ns() >= waiting.cpl_ready_time + waiting.cpl_delay * model.core_period;
  endfunction

  function automatic tqe_cq_entry make_entry(tqe_command done);
    tqe_cq_entry entry;
    entry = new();
    entry.tag = 8'(done.tag);
    entry.status = done.cpl_status;
    entry.dw0 = done.cpl_dw0;
    entry.dw1 = done.cpl_dw1;
    entry.xfer = done.cpl_xfer;
    entry.ignored = 9'(model.rng.next());
    entry.command = done;
    return entry;
  endfunction

  initial begin
    sq_ready = 0;
    cq_valid = 0;
    cq_data = '0;
    current = null;
    armed = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (!rst_n) begin
        reset_cycles++;
        armed = 1;
      end
      else begin
        if (reset_cycles != 0)
          reset_end_time = now_ns();
        reset_cycles = 0;
      end

      if (!rst_n) begin
        if (cq_valid && cq_ready && reset_cycles > 5)
          model.fail("be_cq completion taken while the core is in reset");
        if (sq_valid && reset_cycles > 5)
          model.fail("be_sq_valid high while the core is in reset");
        cq_taken = 0;
        sq_taken = 0;
        sq_held = 0;
        sq_valid_seen = 0;
      end
      else if (armed) begin
        // submission entries
        if (sq_held && (!sq_valid || sq_data != sq_held_data))
          model.fail("be_sq entry changed or withdrawn before it was taken");
        if (sq_valid && !sq_valid_seen) begin
          sq_valid_seen = 1;
          sq_valid_since = now_ns() - model.core_period;
        end
        sq_taken = sq_valid && sq_ready;
        sq_held = sq_valid && !sq_ready;
        sq_held_data = sq_data;
        if (sq_taken) begin
          sq_count++;
          command = model.sq_entry(sq_data, sq_valid_since);
          if (command != null)
            model.backend_waiting.push_back(command);
          sq_valid_seen = 0;
        end

        // completions
        cq_taken = cq_valid && cq_ready;
        if (cq_valid)
          cq_busy_cycles++;
        if (cq_taken) begin
          if (now_ns() - reset_end_time < 128.0 * model.core_period)
            model.fail("be_cq completion taken during the pointer-table clear after a core reset");
          cq_count++;
          model.cq_accept(current);
          current = null;
        end
      end

      @(negedge clk);
      if (!rst_n) begin
        sq_ready = 0;
        if (reset_cycles == 1) begin
          model.backend_waiting.delete();
          model.cq_queue.delete();
          current = null;
          cq_valid = 0;
        end
        // a completion waits at the port to be taken in the first cycle after the reset
        if (current == null && model.cq_queue.size() != 0) begin
          current = model.cq_queue.pop_front();
          cq_data = {current.status, current.ignored, current.tag, current.xfer, current.dw1, current.dw0};
          cq_valid = 1;
        end
        continue;
      end

      if (model.sq_ready_percent >= 100)
        sq_ready = 1;
      else
        sq_ready = model.rng.chance(model.sq_ready_percent);

      // commands whose time has come
      for (int index = 0; index < model.backend_waiting.size(); index++) begin
        if (ready_to_complete(model.backend_waiting[index])) begin
          model.cq_queue.push_back(make_entry(model.backend_waiting[index]));
          model.backend_waiting.delete(index);
          index--;
          if (!model.backend_reorder)
            break;
        end
        else if (!model.backend_reorder && !model.backend_waiting[index].cpl_hold) begin
          break;
        end
      end

      if (cq_taken || current == null) begin
        cq_valid = 0;
        if (model.cq_queue.size() != 0) begin
          current = model.cq_queue.pop_front();
          cq_data = {current.status, current.ignored, current.tag, current.xfer, current.dw1, current.dw0};
          cq_valid = 1;
        end
      end
    end
  end

endmodule
