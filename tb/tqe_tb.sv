module tqe_tb;

  import tqe_model_pkg::*;

  // clocks
  logic clk_core;
  logic clk_p0;
  logic clk_p1;
  logic clk_p2;
  logic clk_p3;
  logic clk_reg;
  logic rst_core_n;
  logic rst_p0_n;
  logic rst_p1_n;
  logic rst_p2_n;
  logic rst_p3_n;
  logic rst_reg_n;

  // receive streams
  logic [127:0] p0_rx_data;
  logic         p0_rx_sop;
  logic         p0_rx_eop;
  logic [3:0]   p0_rx_empty;
  logic         p0_rx_valid;
  logic         p0_rx_ready;
  logic [127:0] p1_rx_data;
  logic         p1_rx_sop;
  logic         p1_rx_eop;
  logic [3:0]   p1_rx_empty;
  logic         p1_rx_valid;
  logic         p1_rx_ready;
  logic [127:0] p2_rx_data;
  logic         p2_rx_sop;
  logic         p2_rx_eop;
  logic [3:0]   p2_rx_empty;
  logic         p2_rx_valid;
  logic         p2_rx_ready;
  logic [127:0] p3_rx_data;
  logic         p3_rx_sop;
  logic         p3_rx_eop;
  logic [3:0]   p3_rx_empty;
  logic         p3_rx_valid;
  logic         p3_rx_ready;

  // transmit streams
  logic [127:0] p0_tx_data;
  logic         p0_tx_sop;
  logic         p0_tx_eop;
  logic [3:0]   p0_tx_empty;
  logic         p0_tx_valid;
  logic         p0_tx_ready;
  logic [127:0] p1_tx_data;
  logic         p1_tx_sop;
  logic         p1_tx_eop;
  logic [3:0]   p1_tx_empty;
  logic         p1_tx_valid;
  logic         p1_tx_ready;
  logic [127:0] p2_tx_data;
  logic         p2_tx_sop;
  logic         p2_tx_eop;
  logic [3:0]   p2_tx_empty;
  logic         p2_tx_valid;
  logic         p2_tx_ready;
  logic [127:0] p3_tx_data;
  logic         p3_tx_sop;
  logic         p3_tx_eop;
  logic [3:0]   p3_tx_empty;
  logic         p3_tx_valid;
  logic         p3_tx_ready;

  // back-end, dma, registers, scan
  logic [511:0] be_sq_data;
  logic         be_sq_valid;
  logic         be_sq_ready;
  logic [127:0] be_cq_data;
  logic         be_cq_valid;
  logic         be_cq_ready;
  logic [255:0] dma_tdata;
  logic [31:0]  dma_tkeep;
  logic         dma_tlast;
  logic [7:0]   dma_tid;
  logic [32:0]  dma_tuser;
  logic         dma_tvalid;
  logic         dma_tready;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  tqe_top dut (
    .clk_core(clk_core),
    .clk_p0(clk_p0),
    .clk_p1(clk_p1),
    .clk_p2(clk_p2),
    .clk_p3(clk_p3),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_p0_n(rst_p0_n),
    .rst_p1_n(rst_p1_n),
    .rst_p2_n(rst_p2_n),
    .rst_p3_n(rst_p3_n),
    .rst_reg_n(rst_reg_n),
    .p0_rx_data(p0_rx_data),
    .p0_rx_sop(p0_rx_sop),
    .p0_rx_eop(p0_rx_eop),
    .p0_rx_empty(p0_rx_empty),
    .p0_rx_valid(p0_rx_valid),
    .p0_rx_ready(p0_rx_ready),
    .p1_rx_data(p1_rx_data),
    .p1_rx_sop(p1_rx_sop),
    .p1_rx_eop(p1_rx_eop),
    .p1_rx_empty(p1_rx_empty),
    .p1_rx_valid(p1_rx_valid),
    .p1_rx_ready(p1_rx_ready),
    .p2_rx_data(p2_rx_data),
    .p2_rx_sop(p2_rx_sop),
    .p2_rx_eop(p2_rx_eop),
    .p2_rx_empty(p2_rx_empty),
    .p2_rx_valid(p2_rx_valid),
    .p2_rx_ready(p2_rx_ready),
    .p3_rx_data(p3_rx_data),
    .p3_rx_sop(p3_rx_sop),
    .p3_rx_eop(p3_rx_eop),
    .p3_rx_empty(p3_rx_empty),
    .p3_rx_valid(p3_rx_valid),
    .p3_rx_ready(p3_rx_ready),
    .p0_tx_data(p0_tx_data),
    .p0_tx_sop(p0_tx_sop),
    .p0_tx_eop(p0_tx_eop),
    .p0_tx_empty(p0_tx_empty),
    .p0_tx_valid(p0_tx_valid),
    .p0_tx_ready(p0_tx_ready),
    .p1_tx_data(p1_tx_data),
    .p1_tx_sop(p1_tx_sop),
    .p1_tx_eop(p1_tx_eop),
    .p1_tx_empty(p1_tx_empty),
    .p1_tx_valid(p1_tx_valid),
    .p1_tx_ready(p1_tx_ready),
    .p2_tx_data(p2_tx_data),
    .p2_tx_sop(p2_tx_sop),
    .p2_tx_eop(p2_tx_eop),
    .p2_tx_empty(p2_tx_empty),
    .p2_tx_valid(p2_tx_valid),
    .p2_tx_ready(p2_tx_ready),
    .p3_tx_data(p3_tx_data),
    .p3_tx_sop(p3_tx_sop),
    .p3_tx_eop(p3_tx_eop),
    .p3_tx_empty(p3_tx_empty),
    .p3_tx_valid(p3_tx_valid),
    .p3_tx_ready(p3_tx_ready),
    .be_sq_data(be_sq_data),
    .be_sq_valid(be_sq_valid),
    .be_sq_ready(be_sq_ready),
    .be_cq_data(be_cq_data),
    .be_cq_valid(be_cq_valid),
    .be_cq_ready(be_cq_ready),
    .dma_tdata(dma_tdata),
    .dma_tkeep(dma_tkeep),
    .dma_tlast(dma_tlast),
    .dma_tid(dma_tid),
    .dma_tuser(dma_tuser),
    .dma_tvalid(dma_tvalid),
    .dma_tready(dma_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // agents
  tqe_rx_driver #(.PORT(0)) u_rx0 (.clk(clk_p0), .rst_n(rst_p0_n), .rst_core_n(rst_core_n), .data(p0_rx_data),
    .sop(p0_rx_sop), .eop(p0_rx_eop), .empty(p0_rx_empty), .valid(p0_rx_valid), .ready(p0_rx_ready));
  tqe_rx_driver #(.PORT(1)) u_rx1 (.clk(clk_p1), .rst_n(rst_p1_n), .rst_core_n(rst_core_n), .data(p1_rx_data),
    .sop(p1_rx_sop), .eop(p1_rx_eop), .empty(p1_rx_empty), .valid(p1_rx_valid), .ready(p1_rx_ready));
  tqe_rx_driver #(.PORT(2)) u_rx2 (.clk(clk_p2), .rst_n(rst_p2_n), .rst_core_n(rst_core_n), .data(p2_rx_data),
    .sop(p2_rx_sop), .eop(p2_rx_eop), .empty(p2_rx_empty), .valid(p2_rx_valid), .ready(p2_rx_ready));
  tqe_rx_driver #(.PORT(3)) u_rx3 (.clk(clk_p3), .rst_n(rst_p3_n), .rst_core_n(rst_core_n), .data(p3_rx_data),
    .sop(p3_rx_sop), .eop(p3_rx_eop), .empty(p3_rx_empty), .valid(p3_rx_valid), .ready(p3_rx_ready));

  tqe_tx_sink #(.PORT(0)) u_tx0 (.clk(clk_p0), .rst_n(rst_p0_n), .rst_core_n(rst_core_n), .data(p0_tx_data),
    .sop(p0_tx_sop), .eop(p0_tx_eop), .empty(p0_tx_empty), .valid(p0_tx_valid), .ready(p0_tx_ready));
  tqe_tx_sink #(.PORT(1)) u_tx1 (.clk(clk_p1), .rst_n(rst_p1_n), .rst_core_n(rst_core_n), .data(p1_tx_data),
    .sop(p1_tx_sop), .eop(p1_tx_eop), .empty(p1_tx_empty), .valid(p1_tx_valid), .ready(p1_tx_ready));
  tqe_tx_sink #(.PORT(2)) u_tx2 (.clk(clk_p2), .rst_n(rst_p2_n), .rst_core_n(rst_core_n), .data(p2_tx_data),
    .sop(p2_tx_sop), .eop(p2_tx_eop), .empty(p2_tx_empty), .valid(p2_tx_valid), .ready(p2_tx_ready));
  tqe_tx_sink #(.PORT(3)) u_tx3 (.clk(clk_p3), .rst_n(rst_p3_n), .rst_core_n(rst_core_n), .data(p3_tx_data),
    .sop(p3_tx_sop), .eop(p3_tx_eop), .empty(p3_tx_empty), .valid(p3_tx_valid), .ready(p3_tx_ready));

  tqe_backend u_backend (.clk(clk_core), .rst_n(rst_core_n), .sq_data(be_sq_data), .sq_valid(be_sq_valid),
    .sq_ready(be_sq_ready), .cq_data(be_cq_data), .cq_valid(be_cq_valid), .cq_ready(be_cq_ready));

  tqe_dma_sink u_dma (.clk(clk_core), .rst_n(rst_core_n), .tdata(dma_tdata), .tkeep(dma_tkeep),
    .tlast(dma_tlast), .tid(dma_tid), .tuser(dma_tuser), .tvalid(dma_tvalid), .tready(dma_tready));

  tqe_reg_driver u_reg (.clk(clk_reg), .rst_n(rst_reg_n), .req(reg_req), .we(reg_we), .addr(reg_addr),
    .wdata(reg_wdata), .ack(reg_ack), .rdata(reg_rdata));

  tqe_host u_host (.clk(clk_core));

  // run settings
  real period_ns;
  int core_ps;
  int port_ps[PORT_COUNT];
  int reg_ps;
  int unsigned seed;
  string test_name;
  realtime limit_ns;
  bit finished;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    core_ps = int'(period_ns * 1000.0);
    port_ps[0] = 2 * core_ps;
    port_ps[1] = 2 * core_ps + 1;
    port_ps[2] = 2 * core_ps - 1;
    port_ps[3] = 2 * core_ps + 2;
    reg_ps = int'(real'(core_ps) * 10000.0 / 1111.0);
    model = new(seed, real'(core_ps) / 1000.0);
  end

  // clock generators, each with its own phase
  task automatic run_clock(ref logic clock, input int period, input int phase);
    clock = 0;
    #(phase * 1ps);
    forever begin
      clock = 1;
      #((period / 2) * 1ps);
      clock = 0;
      #((period - period / 2) * 1ps);
    end
  endtask

  initial begin
    #1ps;
    run_clock(clk_core, core_ps, 0);
  end
  initial begin
    #1ps;
    run_clock(clk_p0, port_ps[0], 377);
  end
  initial begin
    #1ps;
    run_clock(clk_p1, port_ps[1], 1013);
  end
  initial begin
    #1ps;
    run_clock(clk_p2, port_ps[2], 1607);
  end
  initial begin
    #1ps;
    run_clock(clk_p3, port_ps[3], 2111);
  end
  initial begin
    #1ps;
    run_clock(clk_reg, reg_ps, 4253);
  end

  // reset control
  task automatic assert_resets(input bit [5:0] which);
    if (which[4]) begin
      rst_core_n = 0;
      model.core_reset_begin();
      u_host.forget_all();
    end
    for (int port = 0; port < PORT_COUNT; port++)
      if (which[port]) begin
        case (port)
          0: rst_p0_n = 0;
          1: rst_p1_n = 0;
          2: rst_p2_n = 0;
          default: rst_p3_n = 0;
        endcase
        model.port_reset_begin(port);
        u_host.forget_port(port);
      end
    if (which[5])
      rst_reg_n = 0;
  endtask

  task automatic release_resets(input bit [5:0] which);
    if (which[4]) begin
      rst_core_n = 1;
      model.core_reset_end_event();
    end
    for (int port = 0; port < PORT_COUNT; port++)
      if (which[port]) begin
        case (port)
          0: rst_p0_n = 1;
          1: rst_p1_n = 1;
          2: rst_p2_n = 1;
          default: rst_p3_n = 1;
        endcase
        model.port_reset_end_event(port);
      end
    if (which[5])
      rst_reg_n = 1;
  endtask

  task automatic pulse_resets(input bit [5:0] which, input real length_ns);
    assert_resets(which);
    #(length_ns * 1ns);
    release_resets(which);
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // watchdog
  initial begin
    limit_ns = 200000.0;
    #1ps;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns * 1ns);
    if (!finished) begin
      model.fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
      void'(model.outstanding(1));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // start of every run: all resets together, configuration
  task automatic start_up(input real reset_ns);
    scan_en = 0;
    scan_in = 0;
    rst_core_n = 0;
    rst_p0_n = 0;
    rst_p1_n = 0;
    rst_p2_n = 0;
    rst_p3_n = 0;
    rst_reg_n = 0;
    assert_resets(6'b111111);
    #(reset_ns * 1ns);
    release_resets(6'b111111);
  endtask

  task automatic configure_ports();
    for (int port = 0; port < PORT_COUNT; port++)
      u_reg.write(reg_port(port, 0), 32'h010100 + 32'(port));
  endtask

  task automatic configure_queue(input int queue, input int size, input int ratio);
    u_reg.write(reg_queue_cfg(queue), {6'd0, 10'(ratio), 6'd0, 10'(size)});
  endtask

  // waits until every expectation is met
  task automatic wait_quiet(input int limit_cycles);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 60) begin
      @(posedge clk_core);
      waited++;
      if (model.outstanding(0) == 0 && u_host.idle())
        quiet++;
      else
        quiet = 0;
      if (waited > limit_cycles) begin
        model.fail($sformatf("traffic did not settle within %0d core cycles", limit_cycles));
        void'(model.outstanding(1));
        break;
      end
    end
  endtask

  task automatic check_counters();
    if (!model.counters_exact)
      return;
    u_reg.check(REG_TAGS_IN_USE);
    u_reg.check(REG_REJECTS);
    u_reg.check(REG_DATA_DROPS);
    u_reg.check(REG_STRAY_COMPLETIONS);
    for (int port = 0; port < PORT_COUNT; port++) begin
      u_reg.check(reg_port(port, 0));
      u_reg.check(reg_port(port, 4));
      u_reg.check(reg_port(port, 8));
      u_reg.check(reg_port(port, 12));
      u_reg.check(reg_port(port, 16));
    end
  endtask

  // takes the counters as they read now, after a reset left them uncertain
  task automatic rebase_counters();
    logic [31:0] value;
    u_reg.read(REG_REJECTS, value);
    model.count_rejects = value;
    u_reg.read(REG_DATA_DROPS, value);
    model.count_data_drops = value;
    u_reg.read(REG_STRAY_COMPLETIONS, value);
    model.count_stray = value;
    for (int port = 0; port < PORT_COUNT; port++) begin
      u_reg.read(reg_port(port, 4), value);
      model.count_rx_frames[port] = value;
      u_reg.read(reg_port(port, 8), value);
      model.count_crc_errors[port] = value;
      u_reg.read(reg_port(port, 12), value);
      model.count_rx_drops[port] = value;
      u_reg.read(reg_port(port, 16), value);
      model.count_tx_frames[port] = value;
    end
    model.counters_exact = 1;
    u_reg.check(REG_TAGS_IN_USE);
  endtask

  task automatic finish_run();
    wait_quiet(40000);
    check_counters();
    void'(model.outstanding(1));
    $display("FIGURE commits %0d", model.commits);
    $display("FIGURE responses_short %0d", model.responses_short);
    $display("FIGURE responses_extended %0d", model.responses_extended);
    $display("FIGURE dma_frames %0d", model.dma_frames);
    $display("FIGURE cycles %0d", u_backend.cycle);
    finished = 1;
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("errors: %0d", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // test programs
  tqe_tests u_tests ();

  initial begin
    #2ps;
    case (test_name)
      "workload": u_tests.workload();
      "mixed_rate": u_tests.mixed_rate();
      "command_rate": u_tests.command_rate();
      "small_write_rate": u_tests.small_write_rate();
      "latency": u_tests.latency();
      // the sign-off's bench takes at most twelve runs, so some runs carry a second one
      "pointer": begin
        u_tests.pointer();
        u_tests.latency();
        u_tests.directed(8);
      end
      "reset_port": begin
        u_tests.reset_port();
        u_tests.reset_rx();
        u_tests.directed(5);
      end
      "reset_core": begin
        u_tests.reset_core();
        u_tests.tx_close();
        u_tests.directed(11);
      end
      "tx_close": u_tests.tx_close();
      "reset_rx": u_tests.reset_rx();
      "reset_reg": begin
        u_tests.reset_reg();
        u_tests.directed(2);
      end
      "reset_min": u_tests.reset_min();
      "errors": begin
        u_tests.errors();
        u_tests.directed(3);
      end
      "tags": begin
        u_tests.tags();
        u_tests.turns();
        u_tests.directed(4);
        u_tests.directed(10);
      end
      "turns": u_tests.turns();
      "responses": begin
        u_tests.responses();
        u_tests.directed(1);
        u_tests.directed(6);
        u_tests.directed(7);
      end
      "tx_stall": u_tests.directed(1);
      "reset_held": u_tests.directed(2);
      "data_order": u_tests.directed(3);
      "drop_free": u_tests.directed(4);
      "reset_sweep": u_tests.directed(5);
      "dma_held_completion": u_tests.directed(6);
      "last_place": u_tests.directed(7);
      "reject_down": u_tests.directed(8);
      "abort_stall": u_tests.directed(9);
      "reject_stall": u_tests.directed(10);
      "arbiter_turn": u_tests.directed(11);
      "random": u_tests.random_mix();
      "stress": u_tests.stress();
      "abort": begin
        u_tests.abort_cases(1, u_tests.ABORT_CASES);
        u_tests.directed(9);
      end
      "abort_queued": u_tests.abort_cases(1, 1);
      "abort_partial": u_tests.abort_cases(2, 2);
      "abort_backend": u_tests.abort_cases(3, 3);
      "abort_lost_frame": u_tests.abort_cases(4, 4);
      "abort_twice": u_tests.abort_cases(5, 5);
      "abort_other": u_tests.abort_cases(6, 6);
      "abort_malformed": u_tests.abort_cases(7, 7);
      "abort_order": u_tests.abort_cases(8, 8);
      "abort_race": u_tests.abort_cases(9, 9);
      "abort_reset": u_tests.abort_cases(10, 10);
      "abort_many": u_tests.abort_cases(11, 11);
      "abort_free": u_tests.abort_cases(12, 12);
      "abort_read": u_tests.abort_cases(13, 13);
      "abort_commit_hold": u_tests.abort_cases(14, 14);
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
