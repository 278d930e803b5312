module tqe_tests;

  import tqe_model_pkg::*;

  bit generating;
  int issued[PORT_COUNT];
  tqe_command open_commands[PORT_COUNT][$];

  task automatic cycles(input int count);
    repeat (count)
      @(posedge tqe_tb.clk_core);
  endtask

  task automatic port_cycles(input int port, input int count);
    repeat (count)
      case (port)
        0: @(posedge tqe_tb.clk_p0);
        1: @(posedge tqe_tb.clk_p1);
        2: @(posedge tqe_tb.clk_p2);
        default: @(posedge tqe_tb.clk_p3);
      endcase
  endtask

  task automatic reg_cycles(input int count);
    repeat (count)
      @(posedge tqe_tb.clk_reg);
  endtask

  task automatic prelude(input real reset_ns = 200.0);
    tqe_tb.start_up(reset_ns);
    tqe_tb.configure_ports();
  endtask

  task automatic wait_committed(tqe_command command, input int limit = 3000);
    int waited;
    waited = 0;
    while (!command.committed && !command.rejected && !command.dropped) begin
      @(posedge tqe_tb.clk_core);
      if (++waited > limit) begin
        model.fail($sformatf("%s never reached the back-end", command.describe()));
        return;
      end
    end
  endtask

  task automatic wait_responded(tqe_command command, input int limit = 6000);
    int waited;
    waited = 0;
    while (!command.responded) begin
      @(posedge tqe_tb.clk_core);
      if (++waited > limit) begin
        model.fail($sformatf("%s never got its response", command.describe()));
        return;
      end
    end
  endtask

  task automatic quiet(input int limit = 40000);
    tqe_tb.wait_quiet(limit);
  endtask

  function automatic int open_count(int port);
    while (open_commands[port].size() != 0 &&
           (open_commands[port][0].responded || open_commands[port][0].dropped || open_commands[port][0].orphaned ||
            open_commands[port][0].uncertain))
      void'(open_commands[port].pop_front());
    return open_commands[port].size();
  endfunction

  function automatic void track(tqe_command command);
    open_commands[command.port].push_back(command);
    tqe_tb.u_host.issue(command);
  endfunction

  // mixed traffic of one port: 8 KB writes, 4 KB reads and flushes
  task automatic traffic_port(input int port, input int limit, input int queue_base, input int queue_count,
                              input bit random_sizes);
    tqe_command command;
    int kind;
    int length;
    while (generating) begin
      if (model.rx_queue[port].size() == 0 && open_count(port) < limit) begin
        kind = issued[port] % 8;
        if (random_sizes)
          kind = model.rng.below(8);
        length = random_sizes ? model.rng.range(1, 12000) : 8192;
        if (kind < 6) begin
          command = tqe_tb.u_host.write_command(port, queue_base + model.rng.below(queue_count), length);
          if (random_sizes) begin
            command.frame_payload = 16 * model.rng.range(16, 132);
            if (model.rng.chance(5))
              command.bad_frame = model.rng.below(3);
          end
          command.frames_planned = (length + command.frame_payload - 1) / command.frame_payload;
        end
        else if (kind == 6) begin
          command = tqe_tb.u_host.read_command(port, queue_base + model.rng.below(queue_count),
                                               random_sizes ? length : 4096);
          command.cpl_delay = 20;
        end
        else begin
          command = tqe_tb.u_host.flush_command(port, queue_base + model.rng.below(queue_count));
          command.opcode = 8'h00;
        end
        command.cpl_delay = random_sizes ? model.rng.range(0, 60) : 8;
        if (random_sizes) begin
          if (model.rng.chance(8))
            command.cpl_status = 15'(model.rng.next());
          if (model.rng.chance(8))
            command.cpl_dw0 = model.rng.next();
          if (model.rng.chance(8))
            command.cpl_dw1 = model.rng.next();
          if (model.rng.chance(8))
            command.cpl_xfer = command.length - 32'(model.rng.below(int'(command.length) + 1));
          if (model.rng.chance(5))
            command.fuse = 2'(model.rng.range(1, 3));
        end
        if (issued[port] % 16 == 5)
          command.cpl_dw0 = 32'h00000100 + 32'(issued[port]);
        issued[port]++;
        track(command);
      end
      port_cycles(port, 1);
    end
  endtask

  // register reads while traffic runs
  task automatic register_traffic(input int queue_count);
    int queue;
    while (generating) begin
      tqe_tb.u_reg.check(REG_ID);
      queue = model.rng.below(queue_count);
      tqe_tb.u_reg.check(reg_queue_ptr(queue), 1);
      tqe_tb.u_reg.check(reg_queue_rsn(queue), 1);
      tqe_tb.u_reg.check(reg_queue_cfg(queue));
    end
  endtask

  task automatic start_traffic(input int limit, input int queue_count, input bit random_sizes, input bit registers);
    generating = 1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      automatic int index = port;
      fork
        traffic_port(index, limit, 0, queue_count, random_sizes);
      join_none
    end
    if (registers)
      fork
        register_traffic(queue_count);
      join_none
  endtask

  task automatic stop_traffic();
    generating = 0;
    cycles(4);
  endtask

  // line rate: the slowest port's share of 89% of its cycles over a window, for each phase of the workload
  real port_lowest[PORT_COUNT];
  real rate_lowest;
  longint stalls_total;

  task automatic clear_windows();
    tqe_tb.u_rx0.window_cycles = 0;
    tqe_tb.u_rx0.window_accepted = 0;
    tqe_tb.u_rx0.window_stalls = 0;
    tqe_tb.u_rx0.window_starved = 0;
    tqe_tb.u_rx1.window_cycles = 0;
    tqe_tb.u_rx1.window_accepted = 0;
    tqe_tb.u_rx1.window_stalls = 0;
    tqe_tb.u_rx1.window_starved = 0;
    tqe_tb.u_rx2.window_cycles = 0;
    tqe_tb.u_rx2.window_accepted = 0;
    tqe_tb.u_rx2.window_stalls = 0;
    tqe_tb.u_rx2.window_starved = 0;
    tqe_tb.u_rx3.window_cycles = 0;
    tqe_tb.u_rx3.window_accepted = 0;
    tqe_tb.u_rx3.window_stalls = 0;
    tqe_tb.u_rx3.window_starved = 0;
    tqe_tb.u_dma.window_beats = 0;
    tqe_tb.u_dma.window_cycles = 0;
  endtask

  task automatic line_rate_window(input string phase, input int window);
    real percent[PORT_COUNT];
    longint stalls[PORT_COUNT];
    longint starved;
    real lowest;
    clear_windows();
    tqe_tb.u_rx0.measure_left = window;
    tqe_tb.u_rx1.measure_left = window;
    tqe_tb.u_rx2.measure_left = window;
    tqe_tb.u_rx3.measure_left = window;
    tqe_tb.u_dma.measuring = 1;
    port_cycles(0, window + 20);
    tqe_tb.u_dma.measuring = 0;

    percent[0] = 100.0 * real'(tqe_tb.u_rx0.window_accepted) / (0.89 * real'(tqe_tb.u_rx0.window_cycles));
    percent[1] = 100.0 * real'(tqe_tb.u_rx1.window_accepted) / (0.89 * real'(tqe_tb.u_rx1.window_cycles));
    percent[2] = 100.0 * real'(tqe_tb.u_rx2.window_accepted) / (0.89 * real'(tqe_tb.u_rx2.window_cycles));
    percent[3] = 100.0 * real'(tqe_tb.u_rx3.window_accepted) / (0.89 * real'(tqe_tb.u_rx3.window_cycles));
    stalls[0] = tqe_tb.u_rx0.window_stalls;
    stalls[1] = tqe_tb.u_rx1.window_stalls;
    stalls[2] = tqe_tb.u_rx2.window_stalls;
    stalls[3] = tqe_tb.u_rx3.window_stalls;
    starved = tqe_tb.u_rx0.window_starved + tqe_tb.u_rx1.window_starved + tqe_tb.u_rx2.window_starved +
              tqe_tb.u_rx3.window_starved;
    lowest = percent[0];
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (percent[port] < lowest)
        lowest = percent[port];
      if (percent[port] < port_lowest[port])
        port_lowest[port] = percent[port];
    end
    if (lowest < rate_lowest)
      rate_lowest = lowest;
    stalls_total += stalls[0] + stalls[1] + stalls[2] + stalls[3];
    $display("FIGURE line_rate_pct_%s %0.1f", phase, lowest);
    $display("FIGURE rx_stall_cycles_%s %0d", phase, stalls[0] + stalls[1] + stalls[2] + stalls[3]);
    if (starved != 0)
      model.fail($sformatf("%s phase left %0d line-rate slots without a word to offer", phase, starved));
    if (stalls[0] + stalls[1] + stalls[2] + stalls[3] != 0)
      model.fail($sformatf("%s phase: mac_rx_ready fell at line rate in %0d, %0d, %0d and %0d cycles of ports 0 to 3",
                           phase, stalls[0], stalls[1], stalls[2], stalls[3]));
    for (int port = 0; port < PORT_COUNT; port++)
      if (percent[port] < 99.95)
        model.fail($sformatf("%s phase: port %0d accepted %0.1f%% of the line rate", phase, port, percent[port]));
  endtask

  // workload: every port at line rate with mixed traffic, then command IUs alone, then small writes
  task automatic workload();
    for (int port = 0; port < PORT_COUNT; port++)
      port_lowest[port] = 1000.0;
    rate_lowest = 1000.0;
    stalls_total = 0;
    mixed_rate();
    command_rate();
    small_write_rate();
    for (int port = 0; port < PORT_COUNT; port++)
      $display("FIGURE line_rate_pct_p%0d %0.1f", port, port_lowest[port]);
    $display("FIGURE line_rate_pct %0.1f", rate_lowest);
    $display("FIGURE rx_stall_cycles %0d", stalls_total);
  endtask

  // 8 KB writes as 2 KB data frames between command IUs, 4 KB reads and flushes
  task automatic mixed_rate();
    prelude();
    for (int queue = 0; queue < 8; queue++)
      tqe_tb.configure_queue(queue, 0, 4);
    for (int port = 0; port < PORT_COUNT; port++)
      model.rx_rate[port] = 89;
    start_traffic(6, 8, 0, 1);
    port_cycles(0, 700);
    $display("FIGURE window_start_ns %0.0f", now_ns());
    line_rate_window("mixed", 2000);
    $display("FIGURE window_end_ns %0.0f", now_ns());
    $display("FIGURE dma_beats_per_100_cycles %0.1f",
             100.0 * real'(tqe_tb.u_dma.window_beats) / real'(tqe_tb.u_dma.window_cycles));
    stop_traffic();
    quiet();
  endtask

  // 124-byte command IUs back to back on all four ports, reads and commands without data. The window runs
  // well past the point at which a response builder slower than the arrivals would use up the 256 tags,
  // and the 400 IUs of each port outlast it.
  task automatic command_rate();
    tqe_command command;
    prelude();
    for (int queue = 0; queue < 8; queue++)
      tqe_tb.configure_queue(queue, 0, 4);
    for (int port = 0; port < PORT_COUNT; port++)
      model.rx_rate[port] = 89;
    model.backend_overlap = 1;
    model.backend_reorder = 1;
    cycles(300);
    for (int index = 0; index < 400; index++)
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (index % 2 == 0)
          command = tqe_tb.u_host.read_command(port, model.rng.below(8), 4096);
        else
          command = tqe_tb.u_host.flush_command(port, model.rng.below(8));
        command.cpl_delay = model.rng.range(5, 30);
        tqe_tb.u_host.issue(command);
      end
    line_rate_window("commands", 3200);
    quiet();
    model.backend_overlap = 0;
    model.backend_reorder = 0;
  endtask

  // small writes: a read command IU and a 2,140-byte data frame of an open write in turn on every port, the
  // slots of all four ports starting together
  task automatic small_write_rate();
    tqe_command open_writes[PORT_COUNT][$];
    tqe_command command;
    tqe_data_frame frame;
    prelude();
    for (int queue = 0; queue < 8; queue++)
      tqe_tb.configure_queue(queue, 0, 4);
    for (int port = 0; port < PORT_COUNT; port++)
      model.rx_rate[port] = 89;
    model.backend_overlap = 1;
    model.backend_reorder = 1;
    cycles(300);
    for (int index = 0; index < 30; index++)
      for (int port = 0; port < PORT_COUNT; port++) begin
        command = tqe_tb.u_host.write_command(port, model.rng.below(8), DATA_PAYLOAD_MAX);
        command.frame_payload = DATA_PAYLOAD_MAX;
        command.frames_planned = 0;
        command.cpl_hold = 1;
        command.cpl_delay = model.rng.range(5, 30);
        tqe_tb.u_host.issue(command);
        open_writes[port].push_back(command);
      end
    for (int port = 0; port < PORT_COUNT; port++)
      foreach (open_writes[port][index])
        wait_xrdy(open_writes[port][index]);
    cycles(100);

    for (int index = 0; index < 30; index++)
      for (int port = 0; port < PORT_COUNT; port++) begin
        command = open_writes[port][index];
        frame = model.new_data_frame(command, 0, DATA_PAYLOAD_MAX);
        command.frames_queued = 1;
        command.frames_planned = 1;
        command.cpl_hold = 0;
        tqe_tb.u_host.send_data_frame(frame);
        command = tqe_tb.u_host.read_command(port, model.rng.below(8), 4096);
        command.cpl_delay = model.rng.range(5, 30);
        tqe_tb.u_host.issue(command);
      end
    line_rate_window("small_writes", 4500);
    quiet();
    model.backend_overlap = 0;
    model.backend_reorder = 0;
  endtask

  // latency from a command IU's last word to be_sq_valid
  task automatic latency();
    tqe_command command;
    real cycles_taken;
    int worst;
    int value;
    prelude();
    tqe_tb.configure_queue(0, 0, 0);
    // the pointer table clears itself first
    cycles(300);
    worst = 0;
    for (int round = 0; round < 6; round++)
      for (int port = 0; port < PORT_COUNT; port++) begin
        port_cycles(port, 3 + model.rng.below(23));
        command = tqe_tb.u_host.read_command(port, 0, 512);
        tqe_tb.u_host.issue(command);
        wait_committed(command);
        value = $ceil((command.sq_valid_time - command.eop_time) / model.core_period - 0.001);
        if (value > worst)
          worst = value;
        if (value > 20)
          model.fail($sformatf("%s: %0d core cycles from the last word to be_sq_valid", command.describe(), value));
        wait_responded(command);
        cycles(20);
      end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // pointer table: wrap, phase, ratio, 90% rule, sequence number wrap, back-to-back updates
  task automatic boundary_case(input int port, input int queue, input int tail, input int head);
    tqe_command command;
    tqe_tb.u_reg.write(reg_queue_ptr(queue), {11'd0, 1'b0, 10'(head), 10'(tail)});
    tqe_tb.u_reg.check(reg_queue_ptr(queue));
    command = tqe_tb.u_host.read_command(port, queue, 1024);
    tqe_tb.u_host.issue(command);
    wait_responded(command);
    tqe_tb.u_reg.check(reg_queue_ptr(queue));
  endtask

  task automatic pointer_reads(input int queue_a, input int queue_b);
    while (generating) begin
      tqe_tb.u_reg.check(reg_queue_ptr(queue_a), 1);
      tqe_tb.u_reg.check(reg_queue_rsn(queue_a), 1);
      tqe_tb.u_reg.check(reg_queue_ptr(queue_b), 1);
    end
  endtask

  task automatic pointer();
    tqe_command command;
    tqe_command round[$];
    tqe_command previous[$];
    prelude();
    tqe_tb.configure_queue(0, 0, 1);
    tqe_tb.configure_queue(1, 7, 3);
    tqe_tb.configure_queue(2, 1, 0);
    tqe_tb.configure_queue(3, 37, 5);
    tqe_tb.configure_queue(4, 10, 2);
    tqe_tb.configure_queue(5, 100, 4);
    tqe_tb.configure_queue(6, 1023, 8);
    tqe_tb.configure_queue(8, 0, 16);
    for (int queue = 0; queue < 10; queue++)
      tqe_tb.u_reg.check(reg_queue_cfg(queue));
    tqe_tb.u_reg.check(reg_queue_cfg(127));
    tqe_tb.u_reg.check(16'h0014);
    tqe_tb.u_reg.check(16'h0200);
    tqe_tb.u_reg.check(16'h3000);
    tqe_tb.u_reg.check(16'hFFFC);
    tqe_tb.u_reg.check(16'h0003);

    // sequence number near its wrap
    tqe_tb.u_reg.write(reg_queue_rsn(3), 32'hFFFFFFFD);
    tqe_tb.u_reg.write(reg_queue_ptr(3), {11'd0, 1'b1, 10'd34, 10'd34});
    tqe_tb.u_reg.check(reg_queue_rsn(3));
    tqe_tb.u_reg.check(reg_queue_ptr(3));
    for (int index = 0; index < 8; index++) begin
      command = tqe_tb.u_host.read_command(index % 4, 3, 2048);
      if (index % 3 != 2)
        command.cpl_dw0 = 32'hA5A50000 + 32'(index);
      tqe_tb.u_host.issue(command);
      wait_responded(command);
      tqe_tb.u_reg.check(reg_queue_ptr(3));
      tqe_tb.u_reg.check(reg_queue_rsn(3));
    end

    // arrivals and completions on one queue in consecutive cycles
    generating = 1;
    fork
      pointer_reads(1, 5);
    join_none
    for (int step = 0; step < 8; step++) begin
      round.delete();
      for (int port = 0; port < PORT_COUNT; port++) begin
        command = tqe_tb.u_host.read_command(port, step % 2 ? 1 : 5, 512);
        command.cpl_hold = 1;
        command.cpl_delay = 0;
        tqe_tb.u_host.issue(command);
        round.push_back(command);
        command = tqe_tb.u_host.flush_command(port, step % 3 == 0 ? 2 : 0);
        command.cpl_hold = 1;
        command.cpl_delay = 0;
        tqe_tb.u_host.issue(command);
        round.push_back(command);
      end
      // the previous round completes while this one arrives
      port_cycles(0, 6);
      foreach (previous[index])
        previous[index].cpl_hold = 0;
      foreach (round[index])
        wait_committed(round[index]);
      previous = round;
    end
    foreach (previous[index])
      previous[index].cpl_hold = 0;

    // arrivals of four ports on one queue as close as the arbiter allows
    round.delete();
    for (int index = 0; index < 16; index++) begin
      command = tqe_tb.u_host.flush_command(index % 4, 9);
      command.cpl_hold = 1;
      tqe_tb.u_host.issue(command);
      round.push_back(command);
    end
    foreach (round[index])
      wait_committed(round[index]);
    cycles(20);
    tqe_tb.u_reg.check(reg_queue_ptr(9));
    foreach (round[index])
      round[index].cpl_hold = 0;

    // completions of one queue released together: the same row in consecutive cycles
    round.delete();
    for (int index = 0; index < 8; index++) begin
      command = tqe_tb.u_host.read_command(index % 4, 1, 512);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      round.push_back(command);
    end
    foreach (round[index])
      wait_committed(round[index]);
    foreach (round[index])
      round[index].cpl_hold = 0;
    quiet();
    generating = 0;
    cycles(200);
    for (int queue = 0; queue < 10; queue++) begin
      tqe_tb.u_reg.check(reg_queue_ptr(queue));
      tqe_tb.u_reg.check(reg_queue_rsn(queue));
    end

    // 90% rule at its boundary
    boundary_case(0, 4, 8, 0);
    boundary_case(1, 4, 9, 0);
    boundary_case(2, 4, 3, 4);
    boundary_case(3, 4, 2, 4);
    boundary_case(0, 5, 89, 0);
    boundary_case(0, 5, 90, 0);
    boundary_case(1, 6, 920, 0);
    boundary_case(1, 6, 921, 0);
    boundary_case(2, 8, 921, 0);
    boundary_case(2, 8, 922, 0);
    boundary_case(3, 8, 100, 202);
    boundary_case(3, 8, 100, 203);
    boundary_case(0, 2, 0, 0);

    // ratio counting, and a register write clears the count
    tqe_tb.u_reg.write(reg_queue_ptr(5), {11'd0, 1'b0, 10'd98, 10'd98});
    for (int index = 0; index < 11; index++) begin
      command = tqe_tb.u_host.read_command(index % 4, 5, 4096);
      tqe_tb.u_host.issue(command);
      wait_responded(command);
      tqe_tb.u_reg.check(reg_queue_ptr(5));
      if (index == 5) begin
        tqe_tb.u_reg.write(reg_queue_rsn(5), 32'h12345678);
        tqe_tb.u_reg.check(reg_queue_ptr(5));
      end
    end

    // a tail write followed at once by an arrival
    tqe_tb.u_reg.write(reg_queue_ptr(1), {11'd0, 1'b1, 10'd5, 10'd6});
    command = tqe_tb.u_host.read_command(0, 1, 512);
    tqe_tb.u_host.issue(command);
    wait_responded(command);
    tqe_tb.u_reg.check(reg_queue_ptr(1));
    tqe_tb.u_reg.check(reg_queue_rsn(1));
  endtask

  // port reset in mid-traffic
  task automatic reset_port();
    int aborts_before;
    tqe_command command;
    tqe_command victim;
    tqe_data_frame frame;
    prelude();
    for (int queue = 0; queue < 16; queue++)
      tqe_tb.configure_queue(queue, 0, 2);
    for (int port = 0; port < PORT_COUNT; port++)
      model.rx_rate[port] = 89;
    generating = 1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      automatic int index = port;
      fork
        traffic_port(index, 6, 4 * index, 4, 0);
      join_none
    end
    port_cycles(0, 900);

    // the port's receive side is in a data frame
    while (tqe_tb.u_rx0.item == null || tqe_tb.u_rx0.item.kind != KIND_DATA || tqe_tb.u_rx0.word_index < 40)
      port_cycles(0, 1);
    aborts_before = model.dma_aborts;
    generating = 0;
    // one write of the port keeps its tag past the reset
    victim = null;
    foreach (open_commands[0][index])
      if (open_commands[0][index].write && open_commands[0][index].committed && !open_commands[0][index].completed)
        victim = open_commands[0][index];
    if (victim != null)
      victim.cpl_hold = 1;
    tqe_tb.pulse_resets(6'b000001, 200.0);
    // a command waits at the port in the first cycle after the reset
    command = tqe_tb.u_host.write_command(0, 1, 4096);
    tqe_tb.u_host.issue(command);
    generating = 1;
    for (int port = 1; port < PORT_COUNT; port++) begin
      automatic int index = port;
      fork
        traffic_port(index, 6, 4 * index, 4, 0);
      join_none
    end
    // data for the orphaned tag is dropped
    if (victim == null) begin
      model.fail("no open write on port 0 at the reset");
    end
    else begin
      frame = model.new_data_frame(victim, 0, 512);
      frame.offset = 32'h00100000;
      tqe_tb.u_host.send_data_frame(frame);
      port_cycles(0, 200);
      victim.cpl_hold = 0;
    end
    port_cycles(0, 1300);
    generating = 0;
    wait_responded(command);
    quiet();
    if (model.dma_aborts == aborts_before)
      model.fail("no abort closing beat after the port reset");
    if (model.dma_cut == 0)
      model.fail("the data frame in flight at the port reset was not ended with its error bit");
    model.settle();

    // pointers of the port's queues are set again, then clean traffic
    for (int queue = 0; queue < 4; queue++) begin
      tqe_tb.u_reg.write(reg_queue_ptr(queue), 0);
      tqe_tb.u_reg.write(reg_queue_rsn(queue), 0);
    end
    tqe_tb.rebase_counters();
    generating = 1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      automatic int index = port;
      fork
        traffic_port(index, 4, 4 * index, 4, 0);
      join_none
    end
    port_cycles(0, 800);
    stop_traffic();
    quiet();

    // a transmit queue longer than the reset: nothing queued before the reset leaves after it
    backlog_reset(2, 150);

    // every other port alone, its receive side inside a command IU and its transmit side busy
    for (int port = 1; port < PORT_COUNT; port++)
      command_reset(port);
  endtask

  function automatic tqe_rx_item receive_item(int port, output int word);
    case (port)
      0: begin
        word = tqe_tb.u_rx0.word_index;
        return tqe_tb.u_rx0.item;
      end
      1: begin
        word = tqe_tb.u_rx1.word_index;
        return tqe_tb.u_rx1.item;
      end
      2: begin
        word = tqe_tb.u_rx2.word_index;
        return tqe_tb.u_rx2.item;
      end
      default: begin
        word = tqe_tb.u_rx3.word_index;
        return tqe_tb.u_rx3.item;
      end
    endcase
  endfunction

  task automatic command_reset(input int port);
    tqe_rx_item item;
    tqe_command command;
    int word;
    int waited;
    model.tx_ready_percent[port] = 60;
    generating = 1;
    for (int other = 0; other < PORT_COUNT; other++) begin
      automatic int index = other;
      fork
        traffic_port(index, 4, 4 * index, 4, 0);
      join_none
    end
    port_cycles(port, 300 + 50 * port);
    waited = 0;
    item = receive_item(port, word);
    while (item == null || item.kind != KIND_COMMAND || word < 3 + port) begin
      port_cycles(port, 1);
      item = receive_item(port, word);
      if (++waited > 20000) begin
        model.fail($sformatf("port %0d never sent a command IU to reset in", port));
        break;
      end
    end
    generating = 0;
    tqe_tb.pulse_resets(6'(1 << port), 160.0);
    // a command waits at the port in the first cycle after the reset
    command = tqe_tb.u_host.read_command(port, 4 * port, 512);
    tqe_tb.u_host.issue(command);
    model.tx_ready_percent[port] = 100;
    wait_responded(command);
    quiet();
    model.settle();
    for (int queue = 4 * port; queue < 4 * port + 4; queue++) begin
      tqe_tb.u_reg.write(reg_queue_ptr(queue), 0);
      tqe_tb.u_reg.write(reg_queue_rsn(queue), 0);
    end
    tqe_tb.rebase_counters();
    command = tqe_tb.u_host.write_command(port, 4 * port + 1, 4096);
    tqe_tb.u_host.issue(command);
    wait_responded(command);
  endtask

  task automatic backlog_reset(input int port, input int count);
    tqe_command command;
    tqe_command backlog[$];
    int committed;
    int idle;
    model.tx_ready_percent[port] = 0;
    for (int index = 0; index < count; index++) begin
      command = tqe_tb.u_host.write_command(port, 8 + port, 4096);
      command.frames_planned = 0;
      command.cpl_hold = 1;
      tqe_tb.u_host.issue(command);
      backlog.push_back(command);
    end
    committed = 0;
    idle = 0;
    while (committed < count && idle < 800) begin
      int now_committed;
      cycles(1);
      now_committed = 0;
      foreach (backlog[index])
        if (backlog[index].committed)
          now_committed++;
      idle = (now_committed == committed) ? idle + 1 : 0;
      committed = now_committed;
    end
    $display("FIGURE backlog_commits %0d", committed);
    tqe_tb.pulse_resets(6'(1 << port), 160.0);
    foreach (backlog[index])
      backlog[index].cpl_hold = 0;
    port_cycles(port, 20);
    model.tx_ready_percent[port] = 100;
    quiet();
    model.settle();
    for (int queue = 8; queue < 12; queue++) begin
      tqe_tb.u_reg.write(reg_queue_ptr(queue), 0);
      tqe_tb.u_reg.write(reg_queue_rsn(queue), 0);
    end
    command = tqe_tb.u_host.write_command(port, 8 + port, 4096);
    tqe_tb.u_host.issue(command);
    wait_responded(command);
    tqe_tb.rebase_counters();
  endtask

  // core reset in mid-traffic
  task automatic reset_core();
    tqe_command command;
    tqe_cq_entry stray;
    logic [31:0] value;
    bit ok;
    realtime ack_time;
    prelude();
    for (int queue = 0; queue < 8; queue++)
      tqe_tb.configure_queue(queue, 0, 3);
    for (int port = 0; port < PORT_COUNT; port++)
      model.rx_rate[port] = 89;
    model.rx_abandon_on_core_reset[1] = 1;
    model.rx_abandon_on_core_reset[3] = 1;
    start_traffic(6, 8, 0, 0);
    port_cycles(0, 900);
    // port 0's transmit frame stalls after its first word, and the reset finds it there
    while (tqe_tb.u_tx0.in_frame == 0)
      cycles(1);
    model.tx_ready_percent[0] = 0;
    generating = 0;
    port_cycles(0, 2);

    tqe_tb.assert_resets(6'b010000);
    // a stray completion waits at be_cq for the first cycle after the reset
    cycles(8);
    // a register read during the reset waits it out
    fork
      begin
        tqe_tb.u_reg.access(0, REG_ID, 0, value, ok);
        ack_time = now_ns();
        if (ok && value != ID_VALUE)
          model.fail($sformatf("ID read across a core reset gave %h", value));
      end
    join_none
    stray = new();
    stray.tag = 8'd7;
    stray.status = 0;
    stray.stray = 1;
    model.cq_queue.push_back(stray);
    port_cycles(0, 12);
    model.tx_ready_percent[0] = 100;
    #(200.0 * 1ns);
    tqe_tb.release_resets(6'b010000);
    if (model.tx_cut_frames == 0)
      model.fail("the transmit frame in flight at the core reset did not end with an inverted CRC");
    if (ack_time != 0)
      model.fail("register read acknowledged while the core was in reset");

    // commands wait at the ports in the first cycle after the reset
    tqe_tb.configure_ports();
    for (int queue = 0; queue < 8; queue++)
      tqe_tb.configure_queue(queue, 0, 3);
    cycles(300);
    quiet();
    model.settle();
    tqe_tb.rebase_counters();
    if (model.count_stray != 1)
      model.fail($sformatf("STRAY_COMPLETIONS is %0d after the stray completion at reset end", model.count_stray));
    start_traffic(4, 8, 0, 0);
    port_cycles(0, 900);
    stop_traffic();
  endtask

  // transmit frame held by the MAC across a core reset until after the crossing has resumed
  bit close_held;
  bit close_release;
  bit close_done;

  function automatic string tx_word_text();
    return $sformatf("valid %b ready %b sop %b eop %b empty %0d data %h", tqe_tb.p0_tx_valid, tqe_tb.p0_tx_ready,
                     tqe_tb.p0_tx_sop, tqe_tb.p0_tx_eop, tqe_tb.p0_tx_empty, tqe_tb.p0_tx_data);
  endfunction

  task automatic close_watch(input int close_stall);
    bytes_t offered;
    logic [127:0] held_data;
    logic [5:0] held_flags;
    logic [31:0] expected;
    int waited;
    int stalled;

    // the sop word is offered while ready is low, then taken alone
    waited = 0;
    do begin
      @(posedge tqe_tb.clk_p0);
      if (++waited > 20000) begin
        model.fail("port 0 offered no transmit frame to hold");
        return;
      end
    end while (!(tqe_tb.p0_tx_valid && tqe_tb.p0_tx_sop));
    model.tx_ready_percent[0] = 100;
    @(posedge tqe_tb.clk_p0);
    if (!(tqe_tb.p0_tx_valid && tqe_tb.p0_tx_ready && tqe_tb.p0_tx_sop)) begin
      model.fail($sformatf("port 0 sop word not taken: %s", tx_word_text()));
      return;
    end
    model.tx_ready_percent[0] = 0;
    for (int lane = 0; lane < 16; lane++)
      offered.push_back(tqe_tb.p0_tx_data[8*lane +: 8]);

    // the next word is offered and held
    @(posedge tqe_tb.clk_p0);
    if (!tqe_tb.p0_tx_valid || tqe_tb.p0_tx_ready || tqe_tb.p0_tx_sop || tqe_tb.p0_tx_eop) begin
      model.fail($sformatf("port 0 offered no middle word after the sop word: %s", tx_word_text()));
      return;
    end
    held_data = tqe_tb.p0_tx_data;
    held_flags = {tqe_tb.p0_tx_sop, tqe_tb.p0_tx_eop, tqe_tb.p0_tx_empty};
    close_held = 1;

    // it stays through the reset and the crossing's resume until it is taken
    while (!(tqe_tb.p0_tx_valid && tqe_tb.p0_tx_ready)) begin
      if (!tqe_tb.p0_tx_valid || tqe_tb.p0_tx_data != held_data ||
          {tqe_tb.p0_tx_sop, tqe_tb.p0_tx_eop, tqe_tb.p0_tx_empty} != held_flags) begin
        model.fail($sformatf("port 0 held word lost or changed before it was taken: %s, held %h", tx_word_text(),
                             held_data));
        return;
      end
      if (close_release)
        model.tx_ready_percent[0] = 100;
      @(posedge tqe_tb.clk_p0);
    end
    if (tqe_tb.p0_tx_data != held_data || {tqe_tb.p0_tx_sop, tqe_tb.p0_tx_eop, tqe_tb.p0_tx_empty} != held_flags)
      model.fail($sformatf("port 0 held word changed as it was taken: %s, held %h", tx_word_text(), held_data));
    for (int lane = 0; lane < 16; lane++)
      offered.push_back(held_data[8*lane +: 8]);
    expected = ~crc32(offered, offered.size());
    if (close_stall != 0)
      model.tx_ready_percent[0] = 0;

    // the closing word follows at once: eop, empty 12, crc state of the bytes offered
    @(posedge tqe_tb.clk_p0);
    if (!tqe_tb.p0_tx_valid || tqe_tb.p0_tx_sop || !tqe_tb.p0_tx_eop || tqe_tb.p0_tx_empty != 4'd12 ||
        tqe_tb.p0_tx_data[31:0] != expected) begin
      model.fail($sformatf("port 0 closing word missing in the cycle after the held word: %s, expected crc state %h",
                           tx_word_text(), expected));
      return;
    end
    held_data = tqe_tb.p0_tx_data;
    stalled = 0;
    while (!tqe_tb.p0_tx_ready) begin
      if (!tqe_tb.p0_tx_valid || tqe_tb.p0_tx_data != held_data || !tqe_tb.p0_tx_eop) begin
        model.fail($sformatf("port 0 closing word not held until taken: %s", tx_word_text()));
        return;
      end
      if (++stalled >= close_stall)
        model.tx_ready_percent[0] = 100;
      @(posedge tqe_tb.clk_p0);
    end
    model.tx_ready_percent[0] = 100;
    close_done = 1;

    // exactly one closing word, and the next word starts a frame
    waited = 0;
    do begin
      @(posedge tqe_tb.clk_p0);
      waited++;
    end while (!tqe_tb.p0_tx_valid && waited < 4000);
    if (tqe_tb.p0_tx_valid && !tqe_tb.p0_tx_sop)
      model.fail($sformatf("port 0 word after the closing word does not start a frame: %s", tx_word_text()));
  endtask

  task automatic transmit_cut(input bit behind, input int close_stall);
    tqe_command command;
    tqe_command next;
    int waited;
    close_held = 0;
    close_release = 0;
    close_done = 0;
    model.tx_ready_percent[0] = 0;
    fork
      close_watch(close_stall);
    join_none
    command = tqe_tb.u_host.read_command(0, 0, 512);
    tqe_tb.u_host.issue(command);
    waited = 0;
    while (!close_held && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (!close_held)
      return;

    port_cycles(0, 3);
    tqe_tb.pulse_resets(6'b010000, 200.0);
    // the crossing resumes a few port cycles after the reset, and the word is still held long after
    tqe_tb.configure_ports();
    tqe_tb.configure_queue(0, 0, 0);
    cycles(300);
    next = null;
    if (behind) begin
      // a new frame waits in the crossing behind the held word
      next = tqe_tb.u_host.read_command(0, 0, 512);
      next.cpl_delay = 0;
      tqe_tb.u_host.issue(next);
      waited = 0;
      while (!next.completed && waited < 4000) begin
        cycles(1);
        waited++;
      end
      cycles(200);
    end
    if (!close_held || close_done)
      model.fail("port 0 transmit word was not held until the crossing had resumed");
    close_release = 1;
    waited = 0;
    while (!close_done && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (!close_done)
      model.fail("port 0 frame cut by the core reset was never closed");
    if (next != null)
      wait_responded(next);
    quiet();
    model.settle();
    tqe_tb.rebase_counters();
  endtask

  task automatic tx_close();
    prelude();
    tqe_tb.configure_queue(0, 0, 0);
    cycles(300);
    transmit_cut(0, 0);
    transmit_cut(1, 3);
    // a clean exchange afterwards
    begin
      tqe_command command;
      command = tqe_tb.u_host.read_command(0, 0, 512);
      tqe_tb.u_host.issue(command);
      wait_responded(command);
    end
  endtask

  // port reset while the port's classifier is inside a command IU that it cannot finish, because another
  // port's command holds the arbiter through the sweeps; the MAC then sends the rest of a frame without
  // its start, which the port must discard
  task automatic reset_rx();
    tqe_command first;
    tqe_command blocker;
    tqe_command victim;
    tqe_command after;
    logic [31:0] frames_before;
    logic [31:0] drops_before;
    logic [31:0] errors_before;
    logic [31:0] value;
    prelude();
    for (int queue = 0; queue < 4; queue++)
      tqe_tb.configure_queue(queue, 0, 2);
    cycles(300);
    for (int port = 0; port < PORT_COUNT; port++) begin
      first = tqe_tb.u_host.read_command(port, port, 512);
      tqe_tb.u_host.issue(first);
      wait_responded(first);
    end
    quiet();
    tqe_tb.u_reg.read(reg_port(0, 4), frames_before);
    tqe_tb.u_reg.read(reg_port(0, 8), errors_before);
    tqe_tb.u_reg.read(reg_port(0, 12), drops_before);

    // port 2's sweep holds the last beat of port 1's command, and with it the arbiter
    fork
      tqe_tb.pulse_resets(6'b000100, 160.0);
    join_none
    cycles(4);
    blocker = tqe_tb.u_host.read_command(1, 1, 512);
    tqe_tb.u_host.issue(blocker);
    while (blocker.eop_time == 0)
      cycles(1);
    cycles(20);
    victim = tqe_tb.u_host.read_command(0, 0, 512);
    tqe_tb.u_host.issue(victim);
    while (victim.eop_time == 0)
      cycles(1);
    while (!tqe_tb.rst_p2_n)
      cycles(1);
    cycles(10);

    // port 0 resets with the command open in its classifier, then sends junk ending in eop before a command
    tqe_tb.pulse_resets(6'b000001, 160.0);
    after = tqe_tb.u_host.read_command(0, 0, 512);
    tqe_tb.u_host.issue(after);
    model.rx_queue[0][model.rx_queue[0].size() - 1].junk_words = 3;
    wait_responded(blocker);
    wait_responded(after);
    quiet();
    if (victim.committed)
      model.fail($sformatf("%s: committed although its port was reset before it left", victim.describe()));
    tqe_tb.u_reg.read(reg_port(0, 4), value);
    if (value != frames_before + 1)
      model.fail($sformatf("port 0 RX_FRAMES rose by %0d over the reset, expected 1", value - frames_before));
    tqe_tb.u_reg.read(reg_port(0, 8), value);
    if (value != errors_before)
      model.fail($sformatf("port 0 CRC_ERRORS rose by %0d over the reset, expected 0", value - errors_before));
    tqe_tb.u_reg.read(reg_port(0, 12), value);
    if (value != drops_before)
      model.fail($sformatf("port 0 RX_DROPS rose by %0d over the reset, expected 0", value - drops_before));
    model.settle();
    for (int queue = 0; queue < 4; queue++) begin
      tqe_tb.u_reg.write(reg_queue_ptr(queue), 0);
      tqe_tb.u_reg.write(reg_queue_rsn(queue), 0);
    end
    tqe_tb.rebase_counters();
    first = tqe_tb.u_host.write_command(0, 0, 2048);
    tqe_tb.u_host.issue(first);
    wait_responded(first);
  endtask

  // register-side reset in mid-access
  task automatic reset_reg();
    logic [31:0] value;
    bit ok;
    prelude();
    for (int queue = 0; queue < 8; queue++)
      tqe_tb.configure_queue(queue, 0, 2);
    tqe_tb.configure_queue(100, 5, 5);
    for (int port = 0; port < PORT_COUNT; port++)
      model.rx_rate[port] = 89;
    start_traffic(5, 8, 0, 0);
    port_cycles(0, 600);

    for (int offset = 0; offset < 4; offset++) begin
      fork
        tqe_tb.u_reg.access(1, reg_queue_cfg(100), 32'h00070000 + 32'(offset), value, ok);
      join_none
      reg_cycles(1 + offset);
      tqe_tb.pulse_resets(6'b100000, 200.0);
      // an access in the first cycle after the reset
      tqe_tb.u_reg.read(reg_queue_cfg(100), value);
      model.register_maybe_written(reg_queue_cfg(100), 32'h00070000 + 32'(offset), value);
      tqe_tb.u_reg.check(REG_ID);
      port_cycles(0, 100);
    end
    tqe_tb.u_reg.check(reg_queue_cfg(3));
    port_cycles(0, 300);
    stop_traffic();
  endtask

  // resets at their minimum length, alone, together and across each cycle of a crossing
  task automatic reset_min();
    tqe_command command;
    logic [31:0] value;
    bit ok;
    real minimum;
    minimum = 160.0;
    prelude(minimum);
    tqe_tb.configure_queue(0, 0, 2);
    tqe_tb.configure_queue(1, 0, 2);

    // each reset alone in light traffic
    for (int which = 0; which < 6; which++) begin
      start_traffic(2, 2, 0, 0);
      port_cycles(0, 150 + model.rng.below(200));
      stop_traffic();
      tqe_tb.pulse_resets(6'(1 << which), minimum);
      recover(which == 4);
    end

    // all together from the state traffic left
    start_traffic(2, 2, 0, 0);
    port_cycles(0, 200);
    stop_traffic();
    tqe_tb.pulse_resets(6'b111111, minimum);
    recover(1);

    // port reset in each port cycle of a command crossing to the top
    for (int offset = 0; offset < 12; offset++) begin
      command = tqe_tb.u_host.write_command(0, 0, 2048);
      tqe_tb.u_host.issue(command);
      while (command.eop_time == 0)
        port_cycles(0, 1);
      port_cycles(0, offset);
      tqe_tb.pulse_resets(6'b000001, minimum);
      recover(0);
    end

    // core reset in each core cycle of the same crossing
    for (int offset = 0; offset < 24; offset++) begin
      command = tqe_tb.u_host.read_command(1, 0, 512);
      tqe_tb.u_host.issue(command);
      while (command.eop_time == 0)
        cycles(1);
      cycles(offset);
      tqe_tb.pulse_resets(6'b010000, minimum);
      recover(1);
    end

    // port reset in each port cycle of a response crossing to the MAC
    for (int offset = 0; offset < 14; offset++) begin
      command = tqe_tb.u_host.read_command(2, 1, 512);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      wait_committed(command);
      command.cpl_hold = 0;
      while (!command.completed)
        cycles(1);
      port_cycles(2, offset);
      tqe_tb.pulse_resets(6'b000100, minimum);
      recover(0);
    end

    // register reset in each cycle of a register access
    for (int offset = 0; offset < 6; offset++) begin
      fork
        tqe_tb.u_reg.access(1, reg_queue_cfg(9), 32'h00030000 + 32'(offset), value, ok);
      join_none
      reg_cycles(offset);
      tqe_tb.pulse_resets(6'b100000, minimum);
      tqe_tb.u_reg.read(reg_queue_cfg(9), value);
      model.register_maybe_written(reg_queue_cfg(9), 32'h00030000 + 32'(offset), value);
      recover(0);
    end
  endtask

  // after a reset: traffic settles, and a clean exchange on every port passes every check
  task automatic recover(input bit core);
    tqe_command command[PORT_COUNT];
    if (core) begin
      tqe_tb.configure_ports();
      tqe_tb.configure_queue(0, 0, 2);
      tqe_tb.configure_queue(1, 0, 2);
    end
    quiet(20000);
    model.settle();
    for (int queue = 0; queue < 2; queue++) begin
      tqe_tb.u_reg.write(reg_queue_ptr(queue), 0);
      tqe_tb.u_reg.write(reg_queue_rsn(queue), 0);
    end
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
    for (int port = 0; port < PORT_COUNT; port++) begin
      command[port] = tqe_tb.u_host.write_command(port, port % 2, 2048);
      tqe_tb.u_host.issue(command[port]);
    end
    for (int port = 0; port < PORT_COUNT; port++)
      wait_responded(command[port]);
    quiet(20000);
  endtask

  // design-review cases on write data: bad CRC, stray tags, wrong exchange, classification
  task automatic errors();
    tqe_command command;
    tqe_command other;
    tqe_command first;
    tqe_command second;
    tqe_command reader;
    tqe_data_frame frame;
    bytes_t bytes;
    bytes_t header;
    bytes_t payload;
    prelude();
    for (int queue = 0; queue < 4; queue++)
      tqe_tb.configure_queue(queue, 0, 4);

    // bad CRC in the second of three data frames: error bit, then Data Transfer Error
    command = tqe_tb.u_host.write_command(0, 0, 6000);
    command.bad_frame = 1;
    tqe_tb.u_host.issue(command);
    wait_responded(command);

    // realignment of every remainder, and an empty frame, which the classifier drops
    command = tqe_tb.u_host.write_command(1, 1, 1 + 2 + 15 + 16 + 17 + 31 + 32 + 33 + 47);
    command.frame_payload = 16;
    command.cpl_wait_data = 0;
    command.cpl_hold = 1;
    command.frames_planned = 0;
    tqe_tb.u_host.issue(command);
    wait_committed(command);
    while (!command.xrdy_seen)
      cycles(1);
    begin
      int sizes[10] = '{1, 2, 15, 16, 17, 31, 32, 33, 47, 0};
      int offset;
      offset = 0;
      foreach (sizes[index]) begin
        frame = model.new_data_frame(command, 0, sizes[index]);
        frame.offset = 32'(offset);
        offset += sizes[index];
        tqe_tb.u_host.send_data_frame(frame);
      end
    end
    cycles(600);
    command.cpl_hold = 0;
    wait_responded(command);

    // a long frame is cut at the largest frame size
    command = tqe_tb.u_host.write_command(2, 2, 2112);
    command.frames_planned = 0;
    command.cpl_wait_data = 0;
    command.cpl_hold = 1;
    tqe_tb.u_host.issue(command);
    wait_committed(command);
    while (!command.xrdy_seen)
      cycles(1);
    frame = model.new_data_frame(command, 0, 2200);
    frame.too_long = 1;
    tqe_tb.u_host.send_data_frame(frame);
    while (!frame.done)
      cycles(1);
    command.cpl_hold = 0;
    wait_responded(command);

    // stray frames: free tag, wrong OX_ID, wrong S_ID with the right OX_ID, other port, read's tag
    command = tqe_tb.u_host.write_command(3, 3, 4096);
    command.frames_planned = 0;
    command.cpl_wait_data = 0;
    command.cpl_hold = 1;
    tqe_tb.u_host.issue(command);
    reader = tqe_tb.u_host.read_command(3, 3, 4096);
    reader.cpl_hold = 1;
    tqe_tb.u_host.issue(reader);
    wait_committed(command);
    wait_committed(reader);
    while (!command.xrdy_seen)
      cycles(1);

    frame = model.new_data_frame(command, 0, 512);
    frame.rxid = 16'(command.tag + 37);
    tqe_tb.u_host.send_data_frame(frame);
    frame = model.new_data_frame(command, 0, 512);
    frame.oxid = command.oxid ^ 16'h0040;
    tqe_tb.u_host.send_data_frame(frame);
    frame = model.new_data_frame(command, 0, 512);
    frame.sid = command.sid ^ 24'h000200;
    tqe_tb.u_host.send_data_frame(frame);
    frame = model.new_data_frame(command, 0, 512);
    frame.port = 2;
    tqe_tb.u_host.send_data_frame(frame);
    frame = model.new_data_frame(command, 0, 512);
    frame.rxid = 16'(reader.tag);
    frame.oxid = reader.oxid;
    tqe_tb.u_host.send_data_frame(frame);
    frame = model.new_data_frame(command, 0, 512);
    frame.rxid = 16'h0100 + 16'(command.tag);
    tqe_tb.u_host.send_data_frame(frame);
    // then the real data, which must still arrive whole
    frame = model.new_data_frame(command, 0, 4096 - 2048);
    tqe_tb.u_host.send_data_frame(frame);
    frame = model.new_data_frame(command, 1, 2048);
    tqe_tb.u_host.send_data_frame(frame);
    while (!frame.done)
      cycles(1);
    command.cpl_hold = 0;
    reader.cpl_hold = 0;
    wait_responded(command);
    wait_responded(reader);

    // completion while a data frame of its tag is forwarded, the frame held by dma_tready:
    // no response and no free until the frame's last beat
    quiet();
    cycles(100);
    command = tqe_tb.u_host.write_command(1, 1, 2048);
    command.cpl_wait_data = 0;
    command.cpl_hold = 1;
    command.cpl_delay = 0;
    tqe_tb.u_host.issue(command);
    wait_committed(command);
    while (model.dma_expect[command.tag].size() == 0 || model.dma_expect[command.tag][0].frame.delivered == 0)
      cycles(1);
    frame = model.dma_expect[command.tag][0].frame;
    model.dma_ready_percent = 0;
    command.cpl_hold = 0;
    other = tqe_tb.u_host.read_command(2, 1, 512);
    tqe_tb.u_host.issue(other);
    cycles(400);
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
    if (command.responded)
      model.fail($sformatf("%s: response sent while its data frame was held on dma_", command.describe()));
    model.dma_ready_percent = 100;
    wait_responded(command);
    wait_responded(other);
    if (command.responded_time < frame.done_time)
      model.fail($sformatf("%s: response before the last beat of its data frame", command.describe()));
    other = tqe_tb.u_host.read_command(3, 1, 512);
    tqe_tb.u_host.issue(other);
    wait_responded(other);

    // data after an early completion: dropped by the tag, port, OX_ID and S_ID checks
    for (int check = 0; check < 4; check++) begin
      quiet();
      cycles(100);
      first = tqe_tb.u_host.write_command(check == 1 ? 1 : 0, 2, 2048);
      first.cpl_wait_data = 0;
      first.cpl_delay = 0;
      first.cpl_status = 15'h0006;
      first.frames_planned = 0;
      tqe_tb.u_host.issue(first);
      wait_responded(first);
      cycles(60);
      second = null;
      if (check != 0) begin
        second = tqe_tb.u_host.write_command(0, 2, 2048);
        second.sid = first.sid;
        second.oxid = first.oxid;
        if (check == 2)
          second.oxid = first.oxid ^ 16'h0001;
        if (check == 3)
          second.sid = tqe_tb.u_host.initiator(0, 1);
        second.cpl_hold = 1;
        tqe_tb.u_host.issue(second);
        wait_committed(second);
        if (second.tag != first.tag)
          model.fail($sformatf("%s: the freed tag %0d was not taken again", second.describe(), first.tag));
      end
      frame = model.new_data_frame(first, 0, 2048);
      frame.rxid = 16'(first.tag);
      tqe_tb.u_host.send_data_frame(frame);
      while (!frame.started)
        cycles(1);
      cycles(300);
      if (second != null) begin
        second.cpl_hold = 0;
        wait_responded(second);
      end
    end

    // command IU with a bad CRC: no tag, no response
    command = tqe_tb.u_host.read_command(0, 0, 512);
    command.bad_crc = 1;
    tqe_tb.u_host.issue(command);
    other = tqe_tb.u_host.read_command(0, 0, 512);
    tqe_tb.u_host.issue(other);
    wait_responded(other);

    // frames the classifier drops, and words outside frames
    header = fc_header(8'h06, 24'h010100, 24'h0A0001, 8'h28, 24'h290000, 16'h7777, 16'hFFFF, 0);
    payload.delete();
    for (int index = 0; index < 100; index++)
      payload.push_back(8'(index));
    tqe_tb.u_host.send_other(0, build_frame(header, payload, 0));
    header = fc_header(8'h06, 24'h010100, 24'h0A0001, 8'h08, 24'h290000, 16'h7778, 16'hFFFF, 0);
    payload.delete();
    for (int index = 0; index < 96; index++)
      payload.push_back(8'(index));
    tqe_tb.u_host.send_other(1, build_frame(header, payload, 0));
    header = fc_header(8'h22, 24'h010100, 24'h0A0001, 8'h28, 24'h290000, 16'h7779, 16'hFFFF, 0);
    tqe_tb.u_host.send_other(2, build_frame(header, payload, 1));
    header = fc_header(8'h06, 24'h010100, 24'h0A0001, 8'h28, 24'h290000, 16'h777A, 16'hFFFF, 0);
    payload.delete();
    for (int index = 0; index < 80; index++)
      payload.push_back(8'(index));
    tqe_tb.u_host.send_other(3, build_frame(header, payload, 0));
    // runt frames: one word with sop and eop, and a header cut short
    header = fc_header(8'h06, 24'h010100, 24'h0A0001, 8'h28, 24'h290000, 16'h777B, 16'hFFFF, 0);
    header = header[0:7];
    payload.delete();
    tqe_tb.u_host.send_other(0, build_frame(header, payload, 0));
    header = fc_header(8'h01, 24'h010100, 24'h0A0001, 8'h28, 24'h080008, 16'h777C, 16'h0000, 0);
    header = header[0:15];
    tqe_tb.u_host.send_other(1, build_frame(header, payload, 0));
    command = tqe_tb.u_host.read_command(2, 1, 512);
    tqe_tb.u_host.issue(command);
    model.rx_queue[2][model.rx_queue[2].size() - 1].junk_words = 3;
    wait_responded(command);

    // command IUs cut by the next frame's sop after one to seven words, on every port: nothing of the cut
    // frame is committed, and the command behind it is taken whole
    for (int port = 0; port < PORT_COUNT; port++)
      for (int words = 1; words < 8; words++) begin
        command = tqe_tb.u_host.read_command(port, 1, 512);
        tqe_tb.u_host.issue(command);
        model.rx_queue[port][model.rx_queue[port].size() - 1].cut_words = words;
        other = tqe_tb.u_host.read_command(port, 1, 512);
        other.cpl_dw1 = 32'(words);
        tqe_tb.u_host.issue(other);
        wait_responded(other);
        if (command.committed)
          model.fail($sformatf("%s: committed although cut after %0d words", command.describe(), words));
      end

    // a completion for a tag not in use
    begin
      tqe_cq_entry stray;
      stray = new();
      stray.tag = 8'd200;
      stray.status = 15'h0002;
      stray.stray = 1;
      model.cq_queue.push_back(stray);
    end
    cycles(100);
    tqe_tb.u_reg.check(REG_STRAY_COMPLETIONS);
    tqe_tb.u_reg.check(REG_DATA_DROPS);
  endtask

  // tags: lowest free first, 257 outstanding commands, reject with Command Interrupted
  task automatic send_held_data(ref tqe_command held[$], input int port);
    tqe_data_frame frame;
    foreach (held[index])
      if (held[index].port == port && held[index].write) begin
        frame = model.new_data_frame(held[index], 0, 1024);
        held[index].frames_planned = 1;
        held[index].frames_queued = 1;
        tqe_tb.u_host.send_data_frame(frame);
      end
  endtask

  task automatic tags();
    tqe_command victims[$];
    tqe_command held[$];
    tqe_command command;
    tqe_command rejected_a;
    tqe_command rejected_b;
    int order[$];
    prelude();
    tqe_tb.configure_queue(0, 0, 0);
    tqe_tb.configure_queue(1, 0, 8);
    for (int port = 0; port < PORT_COUNT; port++)
      model.rx_rate[port] = 100;

    // sequential: the lowest free tag each time
    for (int index = 0; index < 12; index++) begin
      command = tqe_tb.u_host.read_command(index % 4, 0, 512);
      command.cpl_hold = 1;
      tqe_tb.u_host.issue(command);
      wait_committed(command);
      if (command.tag != index)
        model.fail($sformatf("%s: tag %0d, expected %0d", command.describe(), command.tag, index));
      held.push_back(command);
    end
    order = '{7, 3, 9, 0};
    foreach (order[index]) begin
      held[order[index]].cpl_hold = 0;
      wait_responded(held[order[index]]);
    end
    cycles(100);
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
    for (int index = 0; index < 5; index++) begin
      command = tqe_tb.u_host.read_command(index % 4, 0, 512);
      command.cpl_hold = 1;
      tqe_tb.u_host.issue(command);
      wait_committed(command);
      held.push_back(command);
    end
    foreach (held[index])
      held[index].cpl_hold = 0;
    quiet();

    // every tag held by a write whose transfer-ready has been sent
    held.delete();
    for (int index = 0; index < 256; index++) begin
      command = tqe_tb.u_host.write_command(index % 4, 1, 1024);
      command.frames_planned = 0;
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      held.push_back(command);
    end
    foreach (held[index])
      wait_committed(held[index]);
    foreach (held[index])
      while (!held[index].xrdy_seen)
        cycles(1);
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);

    // command 257 followed on its port by the writes' data, and 258 on another port: rejected at once
    rejected_a = tqe_tb.u_host.read_command(1, 1, 512);
    tqe_tb.u_host.issue(rejected_a);
    rejected_b = tqe_tb.u_host.write_command(2, 1, 4096);
    tqe_tb.u_host.issue(rejected_b);
    send_held_data(held, 1);
    wait_responded(rejected_a);
    wait_responded(rejected_b);
    tqe_tb.u_reg.check(REG_REJECTS);
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
    tqe_tb.u_reg.check(reg_queue_ptr(1));
    tqe_tb.u_reg.check(reg_queue_rsn(1));

    // the data of every open write still flows, and all 256 complete
    for (int port = 0; port < PORT_COUNT; port++)
      if (port != 1)
        send_held_data(held, port);
    foreach (held[index])
      held[index].cpl_hold = 0;
    quiet();
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
    tqe_tb.u_reg.check(reg_queue_ptr(1));

    // a reject meets an extended completion of its queue on one port: sequence numbers rise by one
    held.delete();
    for (int index = 0; index < 248; index++) begin
      command = tqe_tb.u_host.read_command(index % 4, 3, 512);
      command.cpl_hold = 1;
      tqe_tb.u_host.issue(command);
      held.push_back(command);
    end
    for (int index = 0; index < 8; index++) begin
      command = tqe_tb.u_host.read_command(3, 2, 512);
      command.cpl_hold = 1;
      command.cpl_dw0 = 32'h1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      victims.push_back(command);
    end
    foreach (held[index])
      wait_committed(held[index]);
    foreach (victims[index])
      wait_committed(victims[index]);
    model.reject_race = 1;
    model.rsn_step_exact = 2;
    for (int offset = 0; offset < 8; offset++) begin
      command = tqe_tb.u_host.read_command(3, 2, 512);
      command.cpl_hold = 1;
      command.cpl_dw0 = 32'h2;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      while (tqe_tb.u_rx3.item == null || tqe_tb.u_rx3.item.command != command)
        cycles(1);
      cycles(4 * offset);
      victims[offset].cpl_hold = 0;
      wait_responded(victims[offset]);
      wait_committed(command);
      if (command.committed)
        victims.push_back(command);
      // keep every tag in use for the next step
      if (!command.committed) begin
        command = tqe_tb.u_host.read_command(0, 3, 512);
        command.cpl_hold = 1;
        tqe_tb.u_host.issue(command);
        wait_committed(command);
        held.push_back(command);
      end
    end
    foreach (held[index])
      held[index].cpl_hold = 0;
    foreach (victims[index])
      victims[index].cpl_hold = 0;
    quiet();
    model.reject_race = 0;
    model.rsn_step_exact = -1;
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
  endtask

  // a reject and a completion reach the response builder in turn or together
  task automatic turns();
    turns_stalled();
    turns_meeting();
  endtask

  // port 3's completion set aside behind its full transmit queue, then a reject of port 3: the
  // completion reached the response builder first and leaves first
  task automatic turns_stalled();
    tqe_command backlog[$];
    tqe_command fillers[$];
    tqe_command command;
    tqe_command completion;
    tqe_command rejected;
    logic [31:0] value;
    int held;
    prelude();
    tqe_tb.configure_queue(1, 0, 8);
    tqe_tb.configure_queue(2, 0, 0);
    cycles(300);
    model.reject_race = 1;
    for (int round = 0; round < 2; round++) begin
      // the builder holds a response of port 3 and the completions behind it wait, each with its tag
      model.tx_ready_percent[3] = 0;
      backlog.delete();
      for (int index = 0; index < 16; index++) begin
        command = tqe_tb.u_host.read_command(3, 1, 512);
        command.cpl_delay = 0;
        tqe_tb.u_host.issue(command);
        backlog.push_back(command);
      end
      foreach (backlog[index])
        while (!backlog[index].completed)
          cycles(1);
      cycles(200);
      tqe_tb.u_reg.read(REG_TAGS_IN_USE, value);
      held = int'(value);
      if (held < 2 || held > 16) begin
        model.fail($sformatf("port 3 transmit backlog left %0d tags in use", held));
        return;
      end
      // the oldest tag held is the builder's response, the next one a completion set aside
      completion = backlog[17 - held];

      // every other tag in use, then a command of port 3 that is rejected
      fillers.delete();
      for (int index = 0; index < 256 - held; index++) begin
        command = tqe_tb.u_host.read_command(index % 3, 1, 512);
        command.cpl_hold = 1;
        tqe_tb.u_host.issue(command);
        fillers.push_back(command);
      end
      foreach (fillers[index])
        wait_committed(fillers[index]);
      tqe_tb.u_reg.check(REG_TAGS_IN_USE);
      rejected = tqe_tb.u_host.read_command(3, 2, 512);
      tqe_tb.u_host.issue(rejected);
      while (rejected.eop_time == 0)
        cycles(1);
      cycles(100);

      model.tx_ready_percent[3] = 100;
      wait_responded(completion);
      wait_responded(rejected);
      if (!rejected.rejected)
        model.fail($sformatf("%s: not rejected with every tag in use", rejected.describe()));
      if (rejected.responded_time < completion.responded_time)
        model.fail($sformatf("round %0d on a stalled port: the reject left before the completion set aside ahead of it",
                             round));
      foreach (fillers[index])
        fillers[index].cpl_hold = 0;
      quiet();
    end
    model.reject_race = 0;
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
    tqe_tb.u_reg.check(REG_REJECTS);
  endtask

  // outcomes of one meeting trial
  localparam int TRIAL_COMMITTED = 0;
  localparam int TRIAL_COMPLETION = 1;
  localparam int TRIAL_REJECT = 2;

  // With every tag in use, a held command of port 0 is completed a number of core cycles after the first
  // word of a further command of port 0. Port 0's clock keeps one phase to the core clock, so the same
  // offset gives the same cycles every time.
  task automatic meeting_trial(ref tqe_command victims[$], input int offset, output int outcome);
    tqe_command victim;
    tqe_command command;
    victim = victims.pop_front();
    command = tqe_tb.u_host.read_command(0, 2, 512);
    command.cpl_hold = 1;
    command.cpl_delay = 0;
    tqe_tb.u_host.issue(command);
    while (tqe_tb.u_rx0.item == null || tqe_tb.u_rx0.item.command != command)
      cycles(1);
    cycles(offset);
    victim.cpl_hold = 0;
    wait_responded(victim);
    wait_committed(command);
    if (command.committed) begin
      victims.push_back(command);
      outcome = TRIAL_COMMITTED;
      return;
    end
    wait_responded(command);
    outcome = victim.responded_time < command.responded_time ? TRIAL_COMPLETION : TRIAL_REJECT;

    // the freed tag held again
    command = tqe_tb.u_host.read_command(0, 1, 512);
    command.cpl_hold = 1;
    command.cpl_delay = 0;
    tqe_tb.u_host.issue(command);
    wait_committed(command);
    if (!command.committed)
      model.fail($sformatf("%s: not committed to the tag just freed", command.describe()));
    victims.push_back(command);
  endtask

  // A reject and a completion of port 0 with room in its transmit queue, the completion released later
  // at each step. The last step whose completion leaves first, before the reject leads, is where both
  // reach the response builder in one cycle, so repeating it must give the reject and then the
  // completion.
  task automatic turns_meeting();
    string outcome_name[3] = '{"committed", "completion first", "reject first"};
    tqe_command victims[$];
    tqe_command fillers[$];
    tqe_command command;
    int outcome[$];
    int again;
    int meeting;
    string sweep;
    prelude();
    tqe_tb.configure_queue(1, 0, 8);
    tqe_tb.configure_queue(2, 0, 0);
    cycles(300);
    model.reject_race = 1;

    // every tag in use, 16 of them by port 0
    for (int index = 0; index < 256; index++) begin
      command = tqe_tb.u_host.read_command(index < 16 ? 0 : 1 + index % 3, 1, 512);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      if (index < 16)
        victims.push_back(command);
      else
        fillers.push_back(command);
    end
    foreach (victims[index])
      wait_committed(victims[index]);
    foreach (fillers[index])
      wait_committed(fillers[index]);
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);

    // sweep until the reject leads
    sweep = "";
    for (int offset = 0; offset < 64; offset++) begin
      meeting_trial(victims, offset, again);
      outcome.push_back(again);
      sweep = {sweep, $sformatf(" %0d", again)};
      if (again == TRIAL_REJECT)
        break;
    end
    model.note($sformatf("meeting sweep from offset 0 (0 committed, 1 completion first, 2 reject first):%s", sweep));
    meeting = outcome.size() - 2;
    if (outcome[$] != TRIAL_REJECT || meeting < 0 || outcome[meeting] != TRIAL_COMPLETION) begin
      model.fail($sformatf("no offset up to %0d at which the completion leaves first and the reject leads one cycle later",
                           outcome.size() - 1));
    end
    else begin
      // the same meeting twice more
      meeting_trial(victims, meeting, again);
      model.note($sformatf("offset %0d again: %s", meeting, outcome_name[again]));
      if (again != TRIAL_REJECT)
        model.fail($sformatf("second meeting at offset %0d: %s, expected the reject first", meeting,
                             outcome_name[again]));
      meeting_trial(victims, meeting, again);
      model.note($sformatf("offset %0d again: %s", meeting, outcome_name[again]));
      if (again != TRIAL_COMPLETION)
        model.fail($sformatf("third meeting at offset %0d: %s, expected the completion first", meeting,
                             outcome_name[again]));
    end

    foreach (victims[index])
      victims[index].cpl_hold = 0;
    foreach (fillers[index])
      fillers[index].cpl_hold = 0;
    quiet();
    model.reject_race = 0;
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
    tqe_tb.u_reg.check(REG_REJECTS);
  endtask

  // response rules: each extended condition alone, two initiators on one port
  task automatic responses();
    tqe_command command;
    tqe_command first;
    tqe_command second;
    tqe_data_frame frame;
    prelude();
    tqe_tb.configure_queue(0, 0, 8);
    tqe_tb.configure_queue(1, 0, 8);

    // plain reads: short until the ratio is due
    for (int index = 0; index < 9; index++) begin
      command = tqe_tb.u_host.read_command(index % 4, 0, 4096);
      tqe_tb.u_host.issue(command);
      wait_responded(command);
    end
    tqe_tb.u_reg.write(reg_queue_ptr(0), 0);

    // each condition alone, after a count reset
    for (int condition = 0; condition < 11; condition++) begin
      command = tqe_tb.u_host.read_command(condition % 4, 0, 4096);
      case (condition)
        0: command.cpl_status = 15'h0002;
        1: command.cpl_status = 15'h4000;
        2: command.cpl_dw0 = 32'h00000001;
        3: command.cpl_dw1 = 32'h80000000;
        4: begin
          command.opcode = 8'h7F;
          command.write = 0;
          command.read = 0;
          command.length = 0;
          command.cpl_xfer = 0;
          command.cpl_dw0 = 32'h00010001;
          command.cpl_dw1 = 32'h00000020;
        end
        5: begin
          command.opcode = 8'h7F;
          command.write = 0;
          command.read = 0;
          command.length = 0;
          command.cpl_xfer = 0;
        end
        6: command.fuse = 2'b01;
        7: command.fuse = 2'b10;
        8: command.cpl_xfer = 32'd3584;
        9: command.cpl_xfer = 32'd8192;
        default: command.cpl_status = 15'h0000;
      endcase
      tqe_tb.u_host.issue(command);
      wait_responded(command);
      tqe_tb.u_reg.write(reg_queue_ptr(0), 0);
    end

    // a Connect with data and a nonzero DW0
    command = tqe_tb.u_host.write_command(2, 1, 1024);
    command.opcode = 8'h7F;
    command.frame_payload = 1024;
    command.frames_planned = 1;
    command.cpl_dw0 = 32'h00000001;
    tqe_tb.u_host.issue(command);
    wait_responded(command);

    // a write with a short transfer
    command = tqe_tb.u_host.write_command(3, 1, 8192);
    command.cpl_xfer = 4096;
    tqe_tb.u_host.issue(command);
    wait_responded(command);

    // two initiators on one port with the same OX_ID
    first = tqe_tb.u_host.write_command(0, 1, 4096, 0);
    second = tqe_tb.u_host.write_command(0, 1, 6144, 1);
    second.oxid = first.oxid;
    first.cpl_delay = 30;
    tqe_tb.u_host.issue(first);
    tqe_tb.u_host.issue(second);
    wait_responded(first);
    wait_responded(second);
    first = tqe_tb.u_host.read_command(0, 1, 4096, 1);
    second = tqe_tb.u_host.read_command(0, 1, 4096, 0);
    first.cpl_dw1 = 32'h5;
    tqe_tb.u_host.issue(first);
    tqe_tb.u_host.issue(second);
    wait_responded(first);
    wait_responded(second);

    // extended responses on every port with SQ head, SQ identifier and phase over all their bits
    tqe_tb.configure_queue(42, 0, 0);
    tqe_tb.configure_queue(85, 0, 0);
    for (int port = 0; port < PORT_COUNT; port++)
      for (int index = 0; index < 4; index++) begin
        int heads[4] = '{10'h2AA, 10'h155, 10'h3FE, 10'h1FF};
        int queue;
        queue = (index % 2) ? 85 : 42;
        tqe_tb.u_reg.write(reg_queue_ptr(queue), {11'd0, 1'((index >> 1) ^ port), 10'(heads[index]),
                                                  10'(heads[index])});
        command = tqe_tb.u_host.read_command(port, queue, 4096);
        command.cpl_dw0 = model.rng.next();
        command.cpl_dw1 = model.rng.next();
        command.cpl_status = 15'(model.rng.next());
        tqe_tb.u_host.issue(command);
        wait_responded(command);
      end

    // a transmit backlog on every port, longer than the crossing, leaves whole once ready returns
    for (int port = 0; port < PORT_COUNT; port++)
      transmit_backlog(port, 16);

    // the other initiator's S_ID with this exchange's OX_ID and tag is dropped
    first = tqe_tb.u_host.write_command(1, 1, 2048, 0);
    first.frames_planned = 0;
    first.cpl_wait_data = 0;
    first.cpl_hold = 1;
    tqe_tb.u_host.issue(first);
    wait_committed(first);
    while (!first.xrdy_seen)
      cycles(1);
    frame = model.new_data_frame(first, 0, 2048);
    frame.sid = tqe_tb.u_host.initiator(1, 1);
    tqe_tb.u_host.send_data_frame(frame);
    frame = model.new_data_frame(first, 0, 2048);
    tqe_tb.u_host.send_data_frame(frame);
    while (!frame.done)
      cycles(1);
    first.cpl_hold = 0;
    wait_responded(first);
    tqe_tb.u_reg.check(REG_DATA_DROPS);
  endtask

  task automatic transmit_backlog(input int port, input int count);
    tqe_command backlog[$];
    tqe_command command;
    model.tx_ready_percent[port] = 0;
    // reads first, since a write completes only after its transfer-ready and data
    for (int index = 0; index < count; index++) begin
      if (index >= count - 3)
        command = tqe_tb.u_host.write_command(port, 1, 1024);
      else
        command = tqe_tb.u_host.read_command(port, 1, 512);
      command.cpl_delay = 0;
      command.cpl_dw0 = (index % 3 == 0) ? model.rng.next() : 32'd0;
      tqe_tb.u_host.issue(command);
      backlog.push_back(command);
    end
    foreach (backlog[index])
      if (!backlog[index].write)
        while (!backlog[index].completed)
          cycles(1);
    port_cycles(port, 100);
    model.tx_ready_percent[port] = 100;
    foreach (backlog[index])
      wait_responded(backlog[index]);
  endtask

  // random mix with random back-pressure on every output
  task automatic random_mix();
    prelude();
    for (int queue = 0; queue < 6; queue++)
      tqe_tb.configure_queue(queue, model.rng.chance(30) ? 0 : model.rng.range(300, 1023), model.rng.range(0, 9));
    for (int port = 0; port < PORT_COUNT; port++) begin
      model.rx_rate[port] = model.rng.range(30, 100);
      model.tx_ready_percent[port] = model.rng.range(40, 100);
    end
    model.dma_ready_percent = model.rng.range(50, 100);
    model.sq_ready_percent = model.rng.range(50, 100);
    model.backend_reorder = 1;
    start_traffic(8, 6, 1, 1);
    port_cycles(0, 2500);
    stop_traffic();
  endtask

  // exchange aborts
  task automatic wait_reply(tqe_abort abort, input int limit = 4000);
    int waited;
    waited = 0;
    while (!abort.replied) begin
      @(posedge tqe_tb.clk_core);
      if (++waited > limit) begin
        model.fail($sformatf("%s: no reply within %0d core cycles", abort.describe(), limit));
        return;
      end
    end
  endtask

  // the reply that the case calls for, within limit cycles of the ABTS's last word
  task automatic expect_reply(tqe_abort abort, input bit accept, input int limit = 400);
    int waited;
    waited = 0;
    while (!abort.passed && !abort.cut && !abort.dropped) begin
      @(posedge tqe_tb.clk_core);
      if (++waited > 20000) begin
        model.fail($sformatf("%s was never sent", abort.describe()));
        return;
      end
    end
    wait_reply(abort, limit);
    if (abort.replied && abort.accepted != accept)
      model.fail($sformatf("%s: %s, the case calls for %s", abort.describe(), abort.accepted ? "BA_ACC" : "BA_RJT",
                           accept ? "BA_ACC" : "BA_RJT"));
  endtask

  // an ABTS that must get no reply
  task automatic expect_silence(tqe_abort abort, input int settle = 600);
    int waited;
    waited = 0;
    while (!abort.passed && !abort.cut && !abort.dropped && waited < 20000) begin
      cycles(1);
      waited++;
    end
    cycles(settle);
    if (abort.replied)
      model.fail($sformatf("%s: answered, the case calls for no reply", abort.describe()));
  endtask

  task automatic wait_completed(tqe_command command, input int limit = 6000);
    int waited;
    waited = 0;
    while (!command.completed) begin
      cycles(1);
      if (++waited > limit) begin
        model.fail($sformatf("%s never completed at the back-end", command.describe()));
        return;
      end
    end
  endtask

  task automatic wait_xrdy(tqe_command command, input int limit = 6000);
    int waited;
    waited = 0;
    while (!command.xrdy_seen) begin
      cycles(1);
      if (++waited > limit) begin
        model.fail($sformatf("%s: no transfer-ready", command.describe()));
        return;
      end
    end
  endtask

  task automatic wait_closing(tqe_abort abort, input int limit = 4000);
    int waited;
    waited = 0;
    while (!abort.closing_seen) begin
      cycles(1);
      if (++waited > limit) begin
        model.fail($sformatf("%s: no abort closing beat", abort.describe()));
        return;
      end
    end
  endtask

  task automatic wait_frame(tqe_data_frame frame, input int limit = 6000);
    int waited;
    waited = 0;
    while (!frame.done) begin
      cycles(1);
      if (++waited > limit) begin
        model.fail($sformatf("data frame at offset %0d never ended on dma_", frame.offset));
        return;
      end
    end
  endtask

  // a write whose data the test sends itself, its completion held
  function automatic tqe_command held_write(int port, int queue, int length, int which = 0);
    tqe_command command;
    command = tqe_tb.u_host.write_command(port, queue, length, which);
    command.frames_planned = 0;
    command.frame_payload = 2048;
    command.cpl_hold = 1;
    command.cpl_delay = 0;
    return command;
  endfunction

  function automatic tqe_data_frame send_frame(tqe_command command, int index, int length);
    tqe_data_frame frame;
    frame = model.new_data_frame(command, index, length);
    command.frames_queued++;
    command.frames_planned = command.frames_queued;
    tqe_tb.u_host.send_data_frame(frame);
    return frame;
  endfunction

  // an aborted completion still moves the head and, being extended, the sequence number
  task automatic check_queue(input int queue);
    if (model.queue_uncertain[queue])
      model.fail($sformatf("queue %0d left uncertain by the bench, so its pointers go unchecked", queue));
    tqe_tb.u_reg.check(reg_queue_ptr(queue));
    tqe_tb.u_reg.check(reg_queue_rsn(queue));
  endtask

  task automatic check_tags(input int expected);
    logic [31:0] value;
    tqe_tb.u_reg.read(REG_TAGS_IN_USE, value);
    if (value != expected)
      model.fail($sformatf("TAGS_IN_USE reads %0d, expected %0d", value, expected));
  endtask

  // a command whose submission entry is still in the top
  task automatic abort_queued();
    tqe_command write;
    tqe_command read;
    tqe_command after;
    tqe_abort abort;
    tqe_abort unknown;
    tqe_abort by_tag;
    prelude();
    tqe_tb.configure_queue(0, 0, 4);
    cycles(300);
    model.sq_ready_percent = 0;
    write = tqe_tb.u_host.write_command(0, 0, 4096);
    write.known_tag = 0;
    write.cpl_delay = 0;
    tqe_tb.u_host.issue(write);
    read = tqe_tb.u_host.read_command(0, 0, 512);
    read.known_tag = 1;
    read.cpl_delay = 0;
    tqe_tb.u_host.issue(read);
    wait_xrdy(write);
    cycles(40);
    if (write.committed || read.committed)
      model.fail("a submission entry left while be_sq_ready was low");

    abort = tqe_tb.u_host.abort_exchange(write);
    expect_reply(abort, 1);
    wait_closing(abort);
    // the host cannot name the read: rejected, and the read goes on
    unknown = tqe_tb.u_host.send_abort(0, read.sid, read.oxid, 16'hFFFF);
    expect_reply(unknown, 0);
    // named by its tag, which the bench is sure of, a read is still not aborted
    by_tag = tqe_tb.u_host.send_abort(0, read.sid, read.oxid, 16'd1);
    expect_reply(by_tag, 0);
    cycles(100);
    check_tags(2);

    // the entries still leave with their tags, and the completions send nothing
    model.sq_ready_percent = 100;
    wait_committed(write);
    wait_committed(read);
    wait_completed(write);
    wait_responded(read);
    cycles(400);
    check_tags(0);
    check_queue(0);
    after = tqe_tb.u_host.write_command(0, 0, 2048);
    after.known_tag = 0;
    tqe_tb.u_host.issue(after);
    wait_responded(after);
    check_queue(0);
  endtask

  // a write partly forwarded: the frame on dma_ ends whole before the closing beat
  task automatic abort_partial();
    tqe_command write;
    tqe_command other;
    tqe_data_frame first;
    tqe_data_frame second;
    tqe_data_frame late;
    tqe_abort abort;
    int waited;
    prelude();
    tqe_tb.configure_queue(1, 0, 4);
    cycles(300);
    write = held_write(0, 1, 6144);
    tqe_tb.u_host.issue(write);
    wait_committed(write);
    wait_xrdy(write);
    first = send_frame(write, 0, 2048);
    wait_frame(first);
    // a short frame, so that all of it and the ABTS fit into the port and the merge while dma_ holds it
    second = send_frame(write, 1, 160);
    waited = 0;
    while (second.delivered == 0 && waited < 4000) begin
      cycles(1);
      waited++;
    end
    model.dma_ready_percent = 0;
    cycles(4);
    // another port's write waits on dma_ behind the held beat
    other = tqe_tb.u_host.write_command(1, 1, 1024);
    tqe_tb.u_host.issue(other);
    abort = tqe_tb.u_host.abort_exchange(write);
    wait_reply(abort);
    if (second.done || second.delivered == 0)
      model.fail($sformatf("%s: reply with %0d bytes of the held frame taken on dma_, not inside the frame",
                           abort.describe(), second.delivered));
    cycles(200);
    if (abort.closing_seen)
      model.fail($sformatf("%s: abort closing beat while a frame of the tag was held on dma_", abort.describe()));
    model.dma_ready_percent = 100;
    wait_frame(second);
    wait_closing(abort);
    if (second.delivered != 160)
      model.fail($sformatf("the frame in flight at the abort delivered %0d of 160 bytes", second.delivered));

    // the host's later frame is dropped and counted
    late = send_frame(write, 2, 2048);
    while (!late.started)
      cycles(1);
    cycles(400);
    tqe_tb.u_reg.check(REG_DATA_DROPS);
    check_tags(1);
    write.cpl_hold = 0;
    wait_completed(write);
    wait_responded(other);
    cycles(400);
    check_tags(0);
    check_queue(1);
  endtask

  // commands already at the back-end
  task automatic abort_backend();
    tqe_command write;
    tqe_command read;
    tqe_command after;
    tqe_abort abort;
    prelude();
    tqe_tb.configure_queue(2, 0, 3);
    cycles(300);
    write = tqe_tb.u_host.write_command(3, 2, 4096);
    write.cpl_hold = 1;
    tqe_tb.u_host.issue(write);
    read = tqe_tb.u_host.read_command(0, 2, 4096);
    read.cpl_hold = 1;
    tqe_tb.u_host.issue(read);
    wait_committed(write);
    wait_committed(read);
    while (write.frames_closed < 2)
      cycles(1);
    cycles(50);

    abort = tqe_tb.u_host.abort_exchange(write);
    expect_reply(abort, 1);
    wait_closing(abort);
    abort = tqe_tb.u_host.send_abort(0, read.sid, read.oxid, 16'(read.tag));
    expect_reply(abort, 0);
    cycles(300);
    if (abort.closes || model.abort_closed[read.tag])
      model.fail("abort closing beat for a read");
    check_tags(2);
    read.cpl_hold = 0;
    wait_responded(read);
    cycles(400);
    check_tags(1);
    write.cpl_hold = 0;
    wait_completed(write);
    cycles(400);
    check_tags(0);
    check_queue(2);

    // the freed tags serve the next commands
    after = tqe_tb.u_host.read_command(3, 2, 512);
    after.known_tag = 0;
    tqe_tb.u_host.issue(after);
    wait_responded(after);
    check_queue(2);
  endtask

  // the R2-4 case: a data frame lost to a corrupted RX_ID, then the host's ABTS
  task automatic abort_lost_frame();
    tqe_command write;
    tqe_command after;
    tqe_data_frame first;
    tqe_data_frame corrupted;
    tqe_abort abort;
    prelude();
    tqe_tb.configure_queue(3, 0, 2);
    cycles(300);
    write = held_write(0, 3, 4096);
    tqe_tb.u_host.issue(write);
    wait_committed(write);
    wait_xrdy(write);
    first = send_frame(write, 0, 2048);
    corrupted = model.new_data_frame(write, 1, 2048);
    corrupted.rxid = 16'(write.tag) | 16'h0400;
    write.frames_queued++;
    write.frames_planned = write.frames_queued;
    tqe_tb.u_host.send_data_frame(corrupted);
    wait_frame(first);
    while (!corrupted.started)
      cycles(1);
    cycles(400);
    tqe_tb.check_counters();
    check_tags(1);

    // the host's ABTS timer expires
    abort = tqe_tb.u_host.abort_exchange(write);
    expect_reply(abort, 1);
    wait_closing(abort);
    cycles(200);
    check_tags(1);
    write.cpl_hold = 0;
    wait_completed(write);
    cycles(400);
    check_tags(0);
    check_queue(3);
    tqe_tb.check_counters();
    after = tqe_tb.u_host.write_command(0, 3, 4096);
    after.known_tag = write.tag;
    tqe_tb.u_host.issue(after);
    wait_responded(after);
    check_queue(3);
  endtask

  // a second ABTS for an exchange, before and after the first is decided
  task automatic abort_twice();
    tqe_command write;
    tqe_abort first;
    tqe_abort second;
    tqe_abort third;
    int aborts_before;
    prelude();
    tqe_tb.configure_queue(4, 0, 2);
    cycles(300);
    for (int round = 0; round < 2; round++) begin
      write = tqe_tb.u_host.write_command(2, 4, 2048);
      write.cpl_hold = 1;
      tqe_tb.u_host.issue(write);
      wait_committed(write);
      while (write.frames_closed < 1)
        cycles(1);
      aborts_before = model.dma_aborts;
      first = tqe_tb.u_host.abort_exchange(write);
      if (round == 0)
        expect_reply(first, 1);
      second = tqe_tb.u_host.send_abort(2, write.sid, write.oxid, 16'(write.tag));
      expect_reply(first, 1);
      expect_reply(second, 1, 800);
      cycles(400);
      if (model.dma_aborts != aborts_before + 1)
        model.fail($sformatf("%0d abort closing beats for two ABTS of one write", model.dma_aborts - aborts_before));
      write.cpl_hold = 0;
      wait_completed(write);
      cycles(400);
      third = tqe_tb.u_host.send_abort(2, write.sid, write.oxid, 16'(write.tag));
      expect_reply(third, 0);
      check_tags(0);
      check_queue(4);
    end

    // two writes of one port aborted back to back while the first closing beat waits on dma_tready
    begin
      tqe_command pair[2];
      tqe_abort pair_aborts[2];
      foreach (pair[index]) begin
        pair[index] = tqe_tb.u_host.write_command(2, 4, 2048);
        pair[index].cpl_hold = 1;
        tqe_tb.u_host.issue(pair[index]);
      end
      foreach (pair[index]) begin
        wait_committed(pair[index]);
        while (pair[index].frames_closed < 1)
          cycles(1);
      end
      cycles(50);
      foreach (pair[index])
        closings[pair[index].tag] = 0;
      model.dma_ready_percent = 0;
      cycles(4);
      foreach (pair[index])
        pair_aborts[index] = tqe_tb.u_host.abort_exchange(pair[index]);
      cycles(400);
      model.dma_ready_percent = 100;
      foreach (pair[index])
        expect_reply(pair_aborts[index], 1, 4000);
      cycles(400);
      foreach (pair[index])
        if (closings[pair[index].tag] != 1)
          model.fail($sformatf("%s: %0d abort closing beats for tag %0d, expected one", pair_aborts[index].describe(),
                               closings[pair[index].tag], pair[index].tag));
      foreach (pair[index])
        pair[index].cpl_hold = 0;
      foreach (pair[index])
        wait_completed(pair[index]);
      cycles(400);
      check_tags(0);
      check_queue(4);
    end
  endtask

  // ABTS naming an exchange it does not own: another host, another OX_ID, another port, a free tag, or
  // no tag at all
  task automatic abort_other();
    tqe_command mine;
    tqe_command theirs;
    tqe_abort abort;
    logic [15:0] rx_ids[4];
    prelude();
    tqe_tb.configure_queue(5, 0, 2);
    cycles(300);
    mine = held_write(0, 5, 4096, 0);
    theirs = held_write(0, 5, 4096, 1);
    theirs.oxid = mine.oxid;
    tqe_tb.u_host.issue(mine);
    tqe_tb.u_host.issue(theirs);
    wait_committed(mine);
    wait_committed(theirs);
    wait_xrdy(mine);
    wait_xrdy(theirs);

    abort = tqe_tb.u_host.send_abort(0, theirs.sid, mine.oxid, 16'(mine.tag));
    expect_reply(abort, 0);
    abort = tqe_tb.u_host.send_abort(0, mine.sid, theirs.oxid, 16'(theirs.tag));
    expect_reply(abort, 0);
    abort = tqe_tb.u_host.send_abort(0, mine.sid, mine.oxid ^ 16'h0001, 16'(mine.tag));
    expect_reply(abort, 0);
    abort = tqe_tb.u_host.send_abort(1, mine.sid, mine.oxid, 16'(mine.tag));
    expect_reply(abort, 0);
    abort = tqe_tb.u_host.send_abort(0, mine.sid, mine.oxid, 16'd200);
    expect_reply(abort, 0);
    rx_ids = '{16'hFFFF, 16'hFFFE, 16'h0100, 16'h8000};
    foreach (rx_ids[index]) begin
      abort = tqe_tb.u_host.send_abort(0, mine.sid, mine.oxid, rx_ids[index] | 16'(mine.tag));
      expect_reply(abort, 0);
    end
    cycles(200);
    check_tags(2);

    // both exchanges go on unchanged
    void'(send_frame(mine, 0, 2048));
    void'(send_frame(theirs, 0, 2048));
    void'(send_frame(theirs, 1, 2048));
    void'(send_frame(mine, 1, 2048));
    mine.cpl_hold = 0;
    theirs.cpl_hold = 0;
    mine.cpl_wait_data = 1;
    theirs.cpl_wait_data = 1;
    wait_responded(mine);
    wait_responded(theirs);
    tqe_tb.u_reg.check(REG_DATA_DROPS);
    check_queue(5);
  endtask

  // ABTS frames the port must not pass on, and one cut by a sop: no reply, and the counts the spec gives
  task automatic abort_malformed();
    tqe_command write;
    tqe_command read;
    tqe_abort abort;
    tqe_abort silent[$];
    bytes_t header;
    bytes_t payload;
    int extra[3] = '{1, 4, 16};
    prelude();
    tqe_tb.configure_queue(6, 0, 2);
    cycles(300);
    write = held_write(0, 6, 2048);
    tqe_tb.u_host.issue(write);
    wait_committed(write);
    wait_xrdy(write);

    abort = tqe_tb.u_host.send_abort(0, write.sid, write.oxid, 16'(write.tag));
    abort.bad_crc = 1;
    model.rx_queue[0][model.rx_queue[0].size() - 1] = model.abort_item(abort);
    silent.push_back(abort);
    foreach (extra[index]) begin
      abort = tqe_tb.u_host.send_abort(0, write.sid, write.oxid, 16'(write.tag));
      abort.extra_bytes = extra[index];
      model.rx_queue[0][model.rx_queue[0].size() - 1] = model.abort_item(abort);
      silent.push_back(abort);
    end
    abort = tqe_tb.u_host.send_abort(0, write.sid, write.oxid, 16'(write.tag));
    abort.fc_type = TYPE_FC_NVME;
    model.rx_queue[0][model.rx_queue[0].size() - 1] = model.abort_item(abort);
    silent.push_back(abort);
    // other basic link services of the same size
    header = fc_header(8'h80, 24'h010100, write.sid, 8'h00, 24'h090000, write.oxid, 16'(write.tag), 0);
    tqe_tb.u_host.send_other(0, build_frame(header, payload, 0));
    header = fc_header(8'h83, 24'h010100, write.sid, 8'h00, 24'h090000, write.oxid, 16'(write.tag), 0);
    tqe_tb.u_host.send_other(0, build_frame(header, payload, 0));
    header = fc_header(8'h01, 24'h010100, write.sid, 8'h00, 24'h090000, write.oxid, 16'(write.tag), 0);
    tqe_tb.u_host.send_other(0, build_frame(header, payload, 0));
    // cut after its first word by the next frame's sop
    abort = tqe_tb.u_host.send_abort(0, write.sid, write.oxid, 16'(write.tag));
    model.rx_queue[0][model.rx_queue[0].size() - 1].cut_words = 1;
    silent.push_back(abort);
    read = tqe_tb.u_host.read_command(0, 6, 512);
    tqe_tb.u_host.issue(read);
    wait_responded(read);
    foreach (silent[index])
      expect_silence(silent[index], 0);
    cycles(600);
    foreach (silent[index])
      if (silent[index].replied)
        model.fail($sformatf("%s: answered, the case calls for no reply", silent[index].describe()));
    tqe_tb.check_counters();

    // the write goes on unchanged
    void'(send_frame(write, 0, 2048));
    write.cpl_hold = 0;
    write.cpl_wait_data = 1;
    wait_responded(write);
    check_queue(6);
  endtask

  // replies take their place among the port's transfer-readys and responses
  task automatic abort_order();
    tqe_command early[$];
    tqe_command target;
    tqe_command late;
    tqe_command command;
    tqe_abort abort;
    prelude();
    tqe_tb.configure_queue(7, 0, 2);
    cycles(300);
    model.tx_ready_percent[2] = 0;
    for (int index = 0; index < 2; index++) begin
      command = (index % 2) ? held_write(2, 7, 1024) : tqe_tb.u_host.read_command(2, 7, 512);
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      early.push_back(command);
    end
    target = held_write(2, 7, 1024);
    tqe_tb.u_host.issue(target);
    foreach (early[index])
      wait_committed(early[index]);
    wait_committed(target);
    foreach (early[index])
      if (!early[index].write)
        wait_completed(early[index]);
    cycles(300);

    // the host names the tag the bench saw on be_sq_, since the transfer-ready is held
    abort = tqe_tb.u_host.send_abort(2, target.sid, target.oxid, 16'(target.tag));
    target.abort_sent = 1;
    while (!abort.passed)
      cycles(1);
    cycles(300);
    late = tqe_tb.u_host.read_command(2, 7, 512);
    late.cpl_delay = 0;
    tqe_tb.u_host.issue(late);
    cycles(600);
    model.tx_ready_percent[2] = 100;
    expect_reply(abort, 1, 4000);
    wait_responded(late);
    foreach (early[index]) begin
      if (early[index].write && (!early[index].xrdy_seen || early[index].xrdy_time > abort.reply_time))
        model.fail($sformatf("%s: transfer-ready not ahead of the reply queued after it", early[index].describe()));
      if (!early[index].write && (!early[index].responded || early[index].responded_time > abort.reply_time))
        model.fail($sformatf("%s: response not ahead of the reply queued after it", early[index].describe()));
    end
    if (!target.xrdy_seen || target.xrdy_time > abort.reply_time)
      model.fail($sformatf("%s: its own transfer-ready did not leave ahead of the reply", target.describe()));
    if (late.responded_time < abort.reply_time)
      model.fail($sformatf("%s: response queued after the reply left ahead of it", late.describe()));
    foreach (early[index])
      early[index].cpl_hold = 0;
    target.cpl_hold = 0;
    wait_completed(target);
  endtask

  // ABTS against a completion: before it, in the same cycles, and after the response left
  task automatic abort_race();
    tqe_command command;
    tqe_abort abort;
    int accepted;
    int rejected;
    int queue;
    prelude();
    for (int queue_index = 16; queue_index < 48; queue_index++)
      tqe_tb.configure_queue(queue_index, 0, 2);
    cycles(300);
    accepted = 0;
    rejected = 0;
    queue = 16;
    for (int offset = -30; offset <= 30; offset += 3) begin
      command = tqe_tb.u_host.write_command(1, queue, 1024);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      queue++;
      wait_committed(command);
      if (command.write)
        while (command.frames_closed < 1)
          cycles(1);
      cycles(20);
      if (offset < 0) begin
        command.cpl_hold = 0;
        cycles(-offset);
      end
      abort = tqe_tb.u_host.send_abort(1, command.sid, command.oxid, 16'(command.tag));
      command.abort_sent = 1;
      if (offset >= 0) begin
        while (!abort.passed)
          cycles(1);
        cycles(offset);
        command.cpl_hold = 0;
      end
      wait_reply(abort);
      wait_completed(command);
      cycles(300);
      if ((offset == -30 && abort.accepted) || (offset == 30 && !abort.accepted))
        model.fail($sformatf("%s: %s with the completion released %0d cycles %s the ABTS", abort.describe(),
                             abort.accepted ? "BA_ACC" : "BA_RJT", offset < 0 ? -offset : offset,
                             offset < 0 ? "before" : "after"));
      if (abort.accepted) begin
        accepted++;
        if (command.responded)
          model.fail($sformatf("%s: response and BA_ACC both sent", command.describe()));
      end
      else begin
        rejected++;
        if (!command.responded || command.responded_time > abort.reply_time)
          model.fail($sformatf("%s: BA_RJT without the response ahead of it", command.describe()));
      end
    end
    $display("FIGURE abort_race_accepted %0d", accepted);
    $display("FIGURE abort_race_rejected %0d", rejected);

    // the response is queued, or on mac_tx_, when the ABTS arrives: it leaves whole, then BA_RJT
    for (int started = 0; started < 2; started++) begin
      model.tx_ready_percent[1] = started ? 3 : 0;
      command = tqe_tb.u_host.read_command(1, queue, 512);
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      queue++;
      wait_completed(command);
      if (started)
        while (!tqe_tb.u_tx1.in_frame)
          cycles(1);
      else
        cycles(300);
      abort = tqe_tb.u_host.send_abort(1, command.sid, command.oxid, 16'(command.tag));
      command.abort_sent = 1;
      while (!abort.passed)
        cycles(1);
      cycles(200);
      model.tx_ready_percent[1] = 100;
      expect_reply(abort, 0, 4000);
      if (!command.responded || command.responded_time > abort.reply_time)
        model.fail($sformatf("%s: the response did not leave ahead of the BA_RJT", command.describe()));
    end
  endtask

  // ABTS and port resets
  task automatic abort_reset();
    tqe_command write;
    tqe_command probe;
    tqe_abort abort;
    tqe_rx_item item;
    int word;
    int waited;
    int aborts_before;
    prelude();
    for (int queue = 8; queue < 16; queue++)
      tqe_tb.configure_queue(queue, 0, 2);
    cycles(300);

    // cut by the reset after its first word: no reply, and the sweep orphans the write
    write = tqe_tb.u_host.write_command(1, 8, 2048);
    write.cpl_hold = 1;
    tqe_tb.u_host.issue(write);
    wait_committed(write);
    while (write.frames_closed < 1)
      cycles(1);
    cycles(50);
    aborts_before = model.dma_aborts;
    model.rx_rate[1] = 2;
    abort = tqe_tb.u_host.abort_exchange(write);
    waited = 0;
    item = receive_item(1, word);
    while (item == null || item.kind != KIND_ABTS || word != 1) begin
      port_cycles(1, 1);
      item = receive_item(1, word);
      if (++waited > 4000) begin
        model.fail("port 1 never started the ABTS");
        break;
      end
    end
    tqe_tb.pulse_resets(6'b000010, 160.0);
    model.rx_rate[1] = 100;
    if (!abort.cut)
      model.fail($sformatf("%s was not cut by the port reset", abort.describe()));
    probe = tqe_tb.u_host.read_command(1, 9, 512);
    tqe_tb.u_host.issue(probe);
    wait_responded(probe);
    cycles(200);
    if (abort.replied)
      model.fail($sformatf("%s: answered although the port reset cut it", abort.describe()));
    if (model.dma_aborts != aborts_before + 1)
      model.fail($sformatf("%0d abort closing beats for the write orphaned by the reset",
                           model.dma_aborts - aborts_before));

    // back after the reset: the sweep's orphan is still held, BA_ACC and no second closing beat
    abort = tqe_tb.u_host.abort_exchange(write);
    expect_reply(abort, 1);
    cycles(300);
    if (model.dma_aborts != aborts_before + 1)
      model.fail("a second abort closing beat for a tag orphaned by the sweep");
    write.cpl_hold = 0;
    wait_completed(write);
    cycles(400);
    quiet();
    model.settle();
    tqe_tb.rebase_counters();

    // the reset meets the ABTS on its way to the top, in the top, or as its reply leaves
    for (int delay = 0; delay < 20; delay += 4) begin
      write = tqe_tb.u_host.write_command(1, 10 + delay % 6, 2048);
      write.cpl_hold = 1;
      tqe_tb.u_host.issue(write);
      wait_committed(write);
      while (write.frames_closed < 1)
        cycles(1);
      cycles(50);
      aborts_before = model.dma_aborts;
      abort = tqe_tb.u_host.abort_exchange(write);
      while (!abort.passed && !abort.cut)
        port_cycles(1, 1);
      port_cycles(1, delay);
      tqe_tb.pulse_resets(6'b000010, 160.0);
      probe = tqe_tb.u_host.read_command(1, 9, 512);
      tqe_tb.u_host.issue(probe);
      wait_responded(probe);
      cycles(300);
      if (model.dma_aborts != aborts_before + 1)
        model.fail($sformatf("%0d abort closing beats for a write orphaned by an ABTS and a port reset",
                             model.dma_aborts - aborts_before));
      write.cpl_hold = 0;
      wait_completed(write);
      quiet();
      model.settle();
      tqe_tb.rebase_counters();
      if (abort.replied)
        $display("note: reset %0d port cycles after the ABTS, %s came through", delay,
                 abort.accepted ? "BA_ACC" : "BA_RJT");
    end

    // an ABTS of another port waits out port 2's sweep and is answered after it
    write = tqe_tb.u_host.write_command(1, 9, 2048);
    write.cpl_hold = 1;
    tqe_tb.u_host.issue(write);
    wait_committed(write);
    while (write.frames_closed < 1)
      cycles(1);
    fork
      tqe_tb.pulse_resets(6'b000100, 160.0);
    join_none
    cycles(4);
    abort = tqe_tb.u_host.abort_exchange(write);
    expect_reply(abort, 1, 3000);
    write.cpl_hold = 0;
    wait_completed(write);
    quiet();
    model.settle();
    tqe_tb.rebase_counters();
    probe = tqe_tb.u_host.write_command(1, 9, 4096);
    tqe_tb.u_host.issue(probe);
    wait_responded(probe);
  endtask

  // more aborts than tags, then every tag free and every port taking commands
  task automatic abort_many();
    tqe_command round[$];
    tqe_command held[$];
    tqe_command command;
    tqe_abort aborts[$];
    logic [31:0] value;
    int total;
    int waited;
    prelude();
    for (int queue = 0; queue < 4; queue++)
      tqe_tb.configure_queue(queue, 0, 3);
    cycles(300);
    total = 0;
    model.backend_waits_dma = 1;
    for (int pass = 0; pass < 10; pass++) begin
      round.delete();
      aborts.delete();
      // every third pass aborts with the entries still in the top
      model.sq_ready_percent = pass % 3 == 1 ? 0 : 100;
      for (int index = 0; index < 32; index++) begin
        if ((index + pass) % 8 == 0) begin
          command = tqe_tb.u_host.read_command(index % 4, index % 4, 512);
        end
        else begin
          command = tqe_tb.u_host.write_command(index % 4, index % 4, 1024);
          command.frame_payload = 512;
          command.frames_planned = 1;
        end
        // a write has 512 of its bytes sent, so only its closing beat lets the back-end complete it
        command.cpl_hold = !command.write;
        command.cpl_delay = 0;
        tqe_tb.u_host.issue(command);
        round.push_back(command);
      end
      foreach (round[index]) begin
        if (pass % 3 != 1)
          wait_committed(round[index]);
        // the host sends data only once the entry has reached the back-end
        if (round[index].write) begin
          wait_xrdy(round[index]);
          if (pass % 3 == 1)
            continue;
          waited = 0;
          while (round[index].frames_closed < 1 && waited < 6000) begin
            cycles(1);
            waited++;
          end
          if (round[index].frames_closed < 1)
            model.fail($sformatf("pass %0d: %s, its data frame never ended", pass, round[index].describe()));
        end
      end
      foreach (round[index])
        if (round[index].write) begin
          aborts.push_back(tqe_tb.u_host.abort_exchange(round[index]));
        end
        else begin
          aborts.push_back(tqe_tb.u_host.send_abort(round[index].port, round[index].sid, round[index].oxid,
                                                    pass % 3 == 1 ? 16'hFFFF : 16'(round[index].tag)));
          round[index].abort_sent = 1;
        end
      foreach (aborts[index])
        expect_reply(aborts[index], round[index].write, 4000);
      if (pass % 3 == 1) begin
        cycles(200);
        foreach (round[index])
          if (round[index].committed)
            model.fail($sformatf("%s: entry left while be_sq_ready was low", round[index].describe()));
        model.sq_ready_percent = 100;
      end
      foreach (round[index])
        round[index].cpl_hold = 0;
      foreach (round[index])
        wait_completed(round[index]);
      foreach (round[index])
        if (round[index].write)
          total++;
      cycles(100);
    end
    $display("FIGURE aborts_accepted %0d", total);
    if (total <= 256)
      model.fail($sformatf("only %0d write exchanges aborted, fewer than the tags", total));
    cycles(400);
    check_tags(0);
    tqe_tb.u_reg.read(REG_REJECTS, value);
    if (value != 0)
      model.fail($sformatf("REJECTS reads %0d after the aborts", value));
    for (int queue = 0; queue < 4; queue++)
      check_queue(queue);

    // every tag free
    for (int index = 0; index < 256; index++) begin
      command = tqe_tb.u_host.read_command(index % 4, 4, 512);
      command.cpl_hold = 1;
      tqe_tb.u_host.issue(command);
      held.push_back(command);
    end
    foreach (held[index]) begin
      wait_committed(held[index]);
      if (!held[index].committed)
        model.fail($sformatf("%s: not committed after the aborts", held[index].describe()));
    end
    check_tags(256);
    tqe_tb.u_reg.read(REG_REJECTS, value);
    if (value != 0)
      model.fail($sformatf("REJECTS reads %0d after 256 commands on free tags", value));

    // a command rejected for lack of a tag cannot be aborted: BA_RJT, and the reject's response still leaves
    command = tqe_tb.u_host.read_command(1, 5, 512);
    tqe_tb.u_host.issue(command);
    aborts.delete();
    aborts.push_back(tqe_tb.u_host.send_abort(1, command.sid, command.oxid, 16'hFFFF));
    expect_reply(aborts[0], 0, 1000);
    wait_responded(command);
    if (!command.rejected)
      model.fail($sformatf("%s: not rejected with every tag in use", command.describe()));
    foreach (held[index])
      held[index].cpl_hold = 0;
    quiet();

    // every port still takes a command, and the write's data
    held.delete();
    for (int port = 0; port < PORT_COUNT; port++) begin
      command = tqe_tb.u_host.write_command(port, port, 4096);
      tqe_tb.u_host.issue(command);
      held.push_back(command);
    end
    foreach (held[index])
      wait_responded(held[index]);
    for (int queue = 0; queue < 4; queue++)
      check_queue(queue);
    model.backend_waits_dma = 0;
  endtask

  // tag watch at the pins: abort closing beats of every tag, submission entries of one tag
  int closings[TAG_COUNT];
  int watch_tag = -1;
  real watch_closings[$];
  real watch_entries[$];
  int entries_seen;

  always @(posedge tqe_tb.clk_core) begin
    if (tqe_tb.be_sq_valid && tqe_tb.be_sq_ready) begin
      entries_seen++;
      if (watch_tag >= 0 && tqe_tb.be_sq_data[23:16] == 8'(watch_tag))
        watch_entries.push_back(now_ns());
    end
    if (tqe_tb.dma_tvalid && tqe_tb.dma_tready && tqe_tb.dma_tkeep == 0 && tqe_tb.dma_tlast && tqe_tb.dma_tuser[32])
    begin
      closings[tqe_tb.dma_tid]++;
      if (watch_tag >= 0 && tqe_tb.dma_tid == 8'(watch_tag))
        watch_closings.push_back(now_ns());
    end
  end

  function automatic void watch(int tag);
    watch_tag = tag;
    watch_closings.delete();
    watch_entries.delete();
  endfunction

  // between the completion and the closing beat nothing may carry the tag, and no closing beat may follow
  // its next commit
  function automatic void check_watched(string what, real completed_at);
    real closed_at;
    real next_entry;
    tqe_command command;
    if (watch_closings.size() != 1) begin
      model.fail($sformatf("%s: %0d abort closing beats for tag %0d, expected one", what, watch_closings.size(),
                           watch_tag));
      if (watch_closings.size() == 0)
        return;
    end
    closed_at = watch_closings[0];
    next_entry = 1.0e30;
    foreach (watch_entries[index])
      if (watch_entries[index] > completed_at) begin
        if (watch_entries[index] < closed_at)
          model.fail($sformatf("%s: be_sq_ entry with tag %0d at %0.1f ns, before its closing beat at %0.1f ns", what,
                               watch_tag, watch_entries[index], closed_at));
        if (watch_entries[index] < next_entry)
          next_entry = watch_entries[index];
      end
    foreach (watch_closings[index])
      if (watch_closings[index] > next_entry)
        model.fail($sformatf("%s: abort closing beat for tag %0d after the tag's next commit", what, watch_tag));
    foreach (model.commands[serial]) begin
      command = model.commands[serial];
      if (command.xrdy_tag == watch_tag && command.xrdy_time > completed_at && command.xrdy_time < closed_at)
        model.fail($sformatf("%s: transfer-ready with RX_ID %0d for %s before the closing beat", what, watch_tag,
                             command.describe()));
    end
  endfunction

  // a write's closing beat held by dma_tready across its completion, after an ABTS, after a port reset, and
  // after a port reset that finds the completion set aside behind the port's stopped MAC
  task automatic abort_free();
    tqe_command write;
    tqe_command other;
    tqe_data_frame other_frame;
    tqe_command later[$];
    tqe_command backlog[$];
    tqe_command command;
    tqe_abort abort;
    real completed_at;
    int waited;
    int committed;
    int held;
    prelude();
    tqe_tb.configure_queue(48, 0, 3);
    tqe_tb.configure_queue(49, 0, 3);
    cycles(300);
    for (int variant = 0; variant < 3; variant++) begin
      check_tags(0);
      backlog.delete();
      held = 0;
      write = held_write(variant, 48, 4096);
      write.known_tag = 0;
      tqe_tb.u_host.issue(write);
      wait_committed(write);
      wait_xrdy(write);
      // another tag's beat holds the output register, so the closing beat cannot be loaded
      other = held_write(3, 48, 2048);
      other.known_tag = 1;
      tqe_tb.u_host.issue(other);
      wait_committed(other);
      wait_xrdy(other);
      other_frame = send_frame(other, 0, 2048);
      waited = 0;
      while (other_frame.delivered == 0 && waited < 4000) begin
        cycles(1);
        waited++;
      end
      watch(0);
      model.dma_ready_percent = 0;
      cycles(4);
      if (variant == 0) begin
        abort = tqe_tb.u_host.abort_exchange(write);
        expect_reply(abort, 1);
      end
      else if (variant == 1) begin
        tqe_tb.pulse_resets(6'b000010, 160.0);
        cycles(1500);
      end
      else begin
        // Transfer-readies of held writes fill port 2's transmit path and queue, so the write's completion
        // is set aside and keeps its tag in use when the sweep reads it. The writes that find the request
        // register taken wait at the port and are lost in its reset.
        model.tx_ready_percent[2] = 0;
        for (int index = 0; index < 14; index++) begin
          command = held_write(2, 48, 512);
          tqe_tb.u_host.issue(command);
          backlog.push_back(command);
        end
        cycles(400);
        foreach (backlog[index])
          held += backlog[index].committed;
        if (held == backlog.size())
          model.fail($sformatf("abort_free: port 2 committed all %0d held writes with its MAC stopped", held));
        write.cpl_hold = 0;
        wait_completed(write);
        completed_at = now_ns();
        cycles(200);
        if (write.responded)
          model.fail($sformatf("abort_free: %s responded with port 2's MAC stopped", write.describe()));
        tqe_tb.pulse_resets(6'b000100, 160.0);
        cycles(400);
        model.tx_ready_percent[2] = 100;
      end
      if (variant != 2) begin
        write.cpl_hold = 0;
        wait_completed(write);
        completed_at = now_ns();
      end
      cycles(100);
      check_tags(2 + held);

      // the lowest free tag is 1 while the closing beat of tag 0 waits
      later.delete();
      for (int index = 0; index < 3; index++) begin
        // the test sends no data for these writes, which would wait on dma_ ahead of the next command IU
        command = index == 1 ? tqe_tb.u_host.read_command(2, 49, 512) : held_write(2, 49, 2048);
        // after a port reset the sweep can hold the commits until tag 0 is free again
        command.known_tag = variant == 0 ? 2 + index : -1;
        command.cpl_hold = 1;
        tqe_tb.u_host.issue(command);
        later.push_back(command);
        if (variant == 0)
          wait_committed(command);
      end
      cycles(300);
      // a sweep may hold commits until its closing beat has left
      committed = 0;
      foreach (later[index])
        committed += later[index].committed;
      if (variant != 0)
        $display("note: %0d of 3 commands committed while the sweep's closing beat waited", committed);
      check_tags(2 + held + committed);
      if (watch_closings.size() != 0)
        model.fail("abort closing beat taken while dma_tready was low");

      model.dma_ready_percent = 100;
      waited = 0;
      while (watch_closings.size() == 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      command = tqe_tb.u_host.read_command(3, 49, 512);
      command.known_tag = committed == 3 ? 0 : -1;
      tqe_tb.u_host.issue(command);
      wait_responded(command);
      other.cpl_hold = 0;
      wait_responded(other);
      foreach (later[index])
        later[index].cpl_hold = 0;
      foreach (later[index])
        wait_responded(later[index]);
      foreach (backlog[index])
        backlog[index].cpl_hold = 0;
      foreach (backlog[index])
        if (backlog[index].committed)
          wait_completed(backlog[index]);
      cycles(400);
      check_watched(variant == 0 ? "abort_free after an ABTS" : variant == 1 ? "abort_free after a port reset" :
                    "abort_free after a port reset with the completion set aside", completed_at);
      watch(-1);
      check_tags(0);
      if (variant != 0) begin
        quiet();
        model.settle();
        tqe_tb.rebase_counters();
      end
      check_queue(49);
    end
  endtask

  // reads and commands without data are not aborted; a write without data is
  task automatic abort_read();
    tqe_command read;
    tqe_command none;
    tqe_command empty;
    tqe_abort abort;
    int aborts_before;
    prelude();
    tqe_tb.configure_queue(50, 0, 3);
    cycles(300);
    read = tqe_tb.u_host.read_command(0, 50, 4096);
    read.cpl_hold = 1;
    tqe_tb.u_host.issue(read);
    none = tqe_tb.u_host.flush_command(1, 50);
    none.cpl_hold = 1;
    tqe_tb.u_host.issue(none);
    wait_committed(read);
    wait_committed(none);
    cycles(50);
    check_tags(2);
    aborts_before = model.dma_aborts;

    abort = tqe_tb.u_host.send_abort(0, read.sid, read.oxid, 16'(read.tag));
    while (!abort.passed)
      cycles(1);
    abort.expected = REPLY_REJECT;
    abort.reason = REASON_UNABLE;
    expect_reply(abort, 0);
    abort = tqe_tb.u_host.send_abort(1, none.sid, none.oxid, 16'(none.tag));
    while (!abort.passed)
      cycles(1);
    abort.expected = REPLY_REJECT;
    abort.reason = REASON_UNABLE;
    expect_reply(abort, 0);
    cycles(300);
    if (model.dma_aborts != aborts_before)
      model.fail("abort closing beat for a read or a command without data");
    check_tags(2);
    read.cpl_hold = 0;
    none.cpl_hold = 0;
    wait_responded(read);
    wait_responded(none);
    cycles(400);
    check_tags(0);
    check_queue(50);

    // a write of length 0 has the write flag
    empty = tqe_tb.u_host.write_command(2, 50, 0);
    empty.cpl_hold = 1;
    tqe_tb.u_host.issue(empty);
    wait_committed(empty);
    cycles(50);
    abort = tqe_tb.u_host.send_abort(2, empty.sid, empty.oxid, 16'(empty.tag));
    empty.abort_sent = 1;
    expect_reply(abort, 1);
    wait_closing(abort);
    cycles(100);
    check_tags(1);
    empty.cpl_hold = 0;
    wait_completed(empty);
    cycles(400);
    check_tags(0);
    if (empty.responded)
      model.fail($sformatf("%s: response after a BA_ACC", empty.describe()));
    check_queue(50);
  endtask

  // an ABTS that waits on the builder's hold of its tag, and the host reusing the pair behind it
  task automatic abort_commit_hold();
    tqe_command write;
    tqe_command blocker;
    tqe_command closer;
    tqe_command reuse;
    tqe_data_frame frame;
    tqe_data_frame blocker_frame;
    tqe_abort abort;
    tqe_abort early;
    logic [31:0] value;
    int entries_before;
    int waited;
    prelude();
    tqe_tb.configure_queue(51, 0, 8);
    tqe_tb.configure_queue(52, 0, 8);
    cycles(300);

    write = held_write(0, 51, 8192);
    write.known_tag = 0;
    tqe_tb.u_host.issue(write);
    wait_committed(write);
    wait_xrdy(write);
    closer = held_write(1, 52, 2048);
    closer.known_tag = 1;
    tqe_tb.u_host.issue(closer);
    wait_committed(closer);
    wait_xrdy(closer);

    // a beat of another tag holds the dma_ output register
    blocker = held_write(3, 52, 2048);
    blocker.known_tag = 2;
    tqe_tb.u_host.issue(blocker);
    wait_committed(blocker);
    wait_xrdy(blocker);
    blocker_frame = send_frame(blocker, 0, 2048);
    waited = 0;
    while (blocker_frame.delivered == 0 && waited < 4000) begin
      cycles(1);
      waited++;
    end
    model.dma_ready_percent = 0;
    cycles(4);

    // The closing beat of an aborted write cannot be loaded, so the free of its tag after its completion
    // waits, and with it the response behind, which the builder then holds with its tag.
    early = tqe_tb.u_host.abort_exchange(closer);
    expect_reply(early, 1);
    closer.cpl_hold = 0;
    wait_completed(closer);
    cycles(50);
    write.cpl_hold = 0;
    wait_completed(write);
    cycles(50);

    // a short frame of the tag enters the top during the hold and stays there while dma_tready is low
    write.builder_hold = 1;
    frame = send_frame(write, 0, 160);
    while (!frame.started)
      cycles(1);
    cycles(100);
    if (write.responded)
      model.fail($sformatf("abort_commit_hold: %s responded before the earlier tag was freed", write.describe()));

    // dma_tready falls again once the closing beat has been taken, so the response is queued while the
    // frame keeps the tag
    model.dma_stop_tag = closer.tag;
    model.dma_ready_percent = 100;
    wait_closing(early);
    wait_responded(write);
    cycles(50);
    tqe_tb.u_reg.read(REG_TAGS_IN_USE, value);
    if (value != 2)
      model.fail($sformatf("abort_commit_hold: %0d tags in use after the response of %s, the case needs 2",
                           value, write.describe()));

    abort = tqe_tb.u_host.abort_exchange(write);
    waited = 0;
    while (!abort.passed && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (!abort.passed)
      model.fail($sformatf("%s never reached the top", abort.describe()));
    abort.expected = REPLY_REJECT;
    abort.reason = REASON_INVALID;
    cycles(100);
    reuse = tqe_tb.u_host.write_command(0, 51, 2048);
    reuse.sid = write.sid;
    reuse.oxid = write.oxid;
    entries_before = entries_seen;
    tqe_tb.u_host.issue(reuse);
    cycles(600);
    if (reuse.committed || entries_seen != entries_before)
      model.fail("abort_commit_hold: a command was committed while the abort waited on the builder's hold");
    if (abort.replied)
      model.fail($sformatf("%s: answered while the builder held its tag", abort.describe()));

    model.dma_ready_percent = 100;
    wait_frame(frame);
    expect_reply(abort, 0, 4000);
    wait_responded(reuse);
    if (!reuse.xrdy_seen || reuse.xrdy_time < abort.reply_time)
      model.fail($sformatf("%s: transfer-ready ahead of the BA_RJT, so committed before the abort was decided",
                           reuse.describe()));
    if (reuse.orphaned || reuse.aborted)
      model.fail($sformatf("%s: aborted by the earlier exchange's ABTS", reuse.describe()));
    $display("note: the reused pair got tag %0d, the aborted exchange had %0d", reuse.tag, write.tag);
    blocker.cpl_hold = 0;
    wait_responded(blocker);
    cycles(400);
    check_tags(0);
    check_queue(51);
    check_queue(52);
  endtask

  // directed: a MAC that takes no transmit word on port 3 must not hold the commands and responses of the
  // other ports
  task automatic tx_stall();
    tqe_command stalled[$];
    tqe_command others[$];
    tqe_command command;
    tqe_command first_late;
    realtime issued_at[$];
    longint stalls_before;
    int late;
    model.tx_ready_percent[3] = 0;
    model.backend_overlap = 1;
    model.backend_reorder = 1;
    prelude();
    for (int queue = 0; queue < 4; queue++)
      tqe_tb.configure_queue(queue, 0, 4);
    cycles(300);

    // writes and commands without data on port 3, whose transfer-readies and responses cannot leave
    for (int index = 0; index < 12; index++) begin
      if (index % 2 == 0)
        command = tqe_tb.u_host.write_command(3, 3, model.rng.range(1, 500));
      else
        command = tqe_tb.u_host.flush_command(3, 3);
      command.cpl_delay = model.rng.range(5, 40);
      tqe_tb.u_host.issue(command);
      stalled.push_back(command);
    end
    cycles(600);

    // ports 0 to 2 at 60% of the word rate, one command every 30 core cycles
    for (int port = 0; port < 3; port++)
      model.rx_rate[port] = 60;
    stalls_before = tqe_tb.u_rx0.stalls + tqe_tb.u_rx1.stalls + tqe_tb.u_rx2.stalls;
    for (int index = 0; index < 24; index++) begin
      case (index % 3)
        0: command = tqe_tb.u_host.read_command(index % 3, index % 3, 4096);
        1: command = tqe_tb.u_host.write_command(index % 3, index % 3, 1024);
        default: command = tqe_tb.u_host.flush_command(index % 3, index % 3);
      endcase
      command.cpl_delay = model.rng.range(5, 40);
      tqe_tb.u_host.issue(command);
      others.push_back(command);
      issued_at.push_back(now_ns());
      cycles(30);
    end

    // each gets its response within 1,500 core cycles of being sent
    late = 0;
    first_late = null;
    foreach (others[index]) begin
      while (!others[index].responded && now_ns() < issued_at[index] + 1500.0 * model.core_period)
        cycles(1);
      if (!others[index].responded) begin
        late++;
        if (first_late == null)
          first_late = others[index];
      end
    end
    if (late != 0) begin
      string state;
      state = first_late.completed ? "completed" : (first_late.committed ? "committed" : "not committed");
      model.fail($sformatf("p3_tx_ready low: %0d of %0d commands of ports 0 to 2 %s, the first %s (%s)", late,
                           others.size(), "without a response 1,500 core cycles after they were sent",
                           first_late.describe(), state));
    end
    if (tqe_tb.u_rx0.stalls + tqe_tb.u_rx1.stalls + tqe_tb.u_rx2.stalls != stalls_before)
      model.fail($sformatf("p3_tx_ready low: mac_rx_ready of ports 0 to 2 fell in %0d cycles at 60%% of the word rate",
                           tqe_tb.u_rx0.stalls + tqe_tb.u_rx1.stalls + tqe_tb.u_rx2.stalls - stalls_before));

    // port 3's own exchanges complete once its MAC takes words again
    model.tx_ready_percent[3] = 100;
    foreach (stalled[index])
      wait_responded(stalled[index]);
    foreach (others[index])
      wait_responded(others[index]);
    for (int port = 0; port < 3; port++)
      model.rx_rate[port] = 100;
    model.backend_overlap = 0;
    model.backend_reorder = 0;
  endtask

  // directed: a command IU that waits in the top while its port is reset, and a completion that the
  // response builder holds across its port's reset, send nothing after the reset
  task automatic reset_held();
    tqe_command command;
    tqe_command probe;
    tqe_rx_item item;
    int word;
    int waited;
    int port;
    int other;
    prelude();
    for (int queue = 0; queue < 8; queue++)
      tqe_tb.configure_queue(queue, 0, 2);
    cycles(300);

    // the IU reaches the top as another port's sweep begins, and its own port goes down while it waits
    for (int round = 0; round < 8; round++) begin
      port = round % PORT_COUNT;
      other = (port + 1 + round / PORT_COUNT) % PORT_COUNT;
      command = tqe_tb.u_host.write_command(port, port, 2048);
      tqe_tb.u_host.issue(command);
      waited = 0;
      item = receive_item(port, word);
      while (item == null || item.command != command || word < 2 + round % 3) begin
        port_cycles(port, 1);
        item = receive_item(port, word);
        if (++waited > 4000) begin
          model.fail($sformatf("port %0d never sent the command IU to hold", port));
          break;
        end
      end
      tqe_tb.pulse_resets(6'(1 << other), 160.0);
      #((20.0 + 13.0 * round) * 1ns);
      tqe_tb.pulse_resets(6'(1 << port), 160.0 + 34.0 * round);
      probe = tqe_tb.u_host.write_command(port, 4 + port, 1024);
      tqe_tb.u_host.issue(probe);
      wait_responded(probe);
      quiet();
      model.settle();
      for (int queue = port; queue < 8; queue += 4) begin
        tqe_tb.u_reg.write(reg_queue_ptr(queue), 0);
        tqe_tb.u_reg.write(reg_queue_rsn(queue), 0);
      end
    end
    tqe_tb.rebase_counters();

    // the builder holds a response of port 1 behind a full transmit path and reads port 2's completion
    // behind it, then port 2 is reset
    held_completion(1, 2);
    held_completion(3, 0);
  endtask

  task automatic held_completion(input int full_port, input int reset_port);
    tqe_command backlog[$];
    tqe_command victims[$];
    tqe_command command;
    logic [31:0] value;
    int released;
    bit holding;
    model.tx_ready_percent[full_port] = 0;
    for (int index = 0; index < 14; index++) begin
      command = tqe_tb.u_host.flush_command(full_port, full_port);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      backlog.push_back(command);
    end
    command = tqe_tb.u_host.write_command(reset_port, reset_port, 4096);
    command.frames_planned = 0;
    command.cpl_hold = 1;
    tqe_tb.u_host.issue(command);
    victims.push_back(command);
    for (int index = 0; index < 2; index++) begin
      command = tqe_tb.u_host.flush_command(reset_port, reset_port);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      victims.push_back(command);
    end
    foreach (backlog[index])
      wait_committed(backlog[index]);
    foreach (victims[index])
      wait_committed(victims[index]);
    wait_xrdy(victims[0]);

    // completions of the full port one at a time, until one keeps its tag: its response waits in the builder
    released = 0;
    holding = 0;
    while (!holding && released < backlog.size()) begin
      backlog[released].cpl_hold = 0;
      wait_completed(backlog[released]);
      released++;
      cycles(150);
      tqe_tb.u_reg.read(REG_TAGS_IN_USE, value);
      holding = int'(value) > backlog.size() + victims.size() - released;
    end
    // a top whose builder never waits for one port's queue cannot meet this case
    if (!holding)
      $display("note: port %0d held no response in the builder after %0d completions", full_port, released);
    else
      $display("note: port %0d held a response in the builder after %0d completions", full_port, released);
    victims[1].cpl_hold = 0;
    wait_completed(victims[1]);
    cycles(300);
    tqe_tb.pulse_resets(6'(1 << reset_port), 200.0);
    cycles(1500);
    model.tx_ready_percent[full_port] = 100;
    foreach (backlog[index])
      backlog[index].cpl_hold = 0;
    victims[0].cpl_hold = 0;
    victims[2].cpl_hold = 0;
    foreach (backlog[index])
      wait_responded(backlog[index]);
    quiet();
    model.settle();
    for (int queue = 0; queue < 4; queue++) begin
      tqe_tb.u_reg.write(reg_queue_ptr(queue), 0);
      tqe_tb.u_reg.write(reg_queue_rsn(queue), 0);
    end
    tqe_tb.rebase_counters();
  endtask

  // directed: a data frame that came before a command IU or an ABTS on its port is looked up before them;
  // port 3's frame fills its merge lane while dma_tready is low, so the small frame behind it waits in the top
  task automatic data_order();
    for (int fill = 4; fill <= 9; fill++)
      data_order_case(0, 16 * fill);
    for (int fill = 6; fill <= 9; fill++)
      data_order_case(1, 16 * fill);
  endtask

  task automatic data_order_case(input bit abort_case, input int fill_bytes);
    tqe_command write;
    tqe_command filler;
    tqe_command reuse;
    tqe_data_frame fill;
    tqe_data_frame late;
    tqe_abort abort;
    logic [31:0] drops_before;
    logic [31:0] value;
    string case_name;
    int waited;
    case_name = abort_case ? "abort" : "early completion";
    prelude();
    model.counters_exact = 1;
    tqe_tb.configure_queue(0, 0, 4);
    cycles(300);
    write = held_write(3, 0, 4096);
    write.known_tag = 0;
    write.cpl_wait_data = 0;
    tqe_tb.u_host.issue(write);
    filler = held_write(3, 0, 2048);
    tqe_tb.u_host.issue(filler);
    wait_xrdy(write);
    wait_xrdy(filler);
    tqe_tb.u_reg.read(REG_DATA_DROPS, drops_before);

    model.dma_ready_percent = 0;
    cycles(4);
    fill = send_frame(filler, 0, fill_bytes);
    late = send_frame(write, 0, 32);
    waited = 0;
    while ((!late.started || tqe_tb.u_rx3.item != null) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(60);

    if (!abort_case) begin
      // the back-end completes the write early, and the host reuses the pair after the response
      write.cpl_hold = 0;
      waited = 0;
      while (!write.responded && waited < 600) begin
        cycles(1);
        waited++;
      end
      reuse = null;
      if (write.responded) begin
        reuse = held_write(3, 0, 2048);
        reuse.sid = write.sid;
        reuse.oxid = write.oxid;
        tqe_tb.u_host.issue(reuse);
        while (reuse.eop_time == 0)
          cycles(1);
        cycles(60);
      end
      model.dma_ready_percent = 100;
      wait_responded(write);
      if (reuse == null) begin
        reuse = held_write(3, 0, 2048);
        reuse.sid = write.sid;
        reuse.oxid = write.oxid;
        tqe_tb.u_host.issue(reuse);
      end
    end
    else begin
      // an ABTS behind the frame; the pair is reused the moment the closing beat is taken
      abort = tqe_tb.u_host.abort_exchange(write);
      waited = 0;
      while (!abort.replied && waited < 400) begin
        cycles(1);
        waited++;
      end
      // a top that holds the ABTS behind the frame's lookup answers once dma_ moves
      if (!abort.replied) begin
        model.dma_ready_percent = 100;
        wait_reply(abort);
      end
      write.cpl_hold = 0;
      wait_completed(write);
      if (abort.accepted && !abort.closing_seen) begin
        model.dma_stop_tag = 0;
        model.dma_ready_percent = 100;
        wait_closing(abort);
      end
      if (!abort.accepted)
        wait_responded(write);
      reuse = held_write(3, 0, 2048);
      reuse.sid = write.sid;
      reuse.oxid = write.oxid;
      tqe_tb.u_host.issue(reuse);
      while (reuse.eop_time == 0)
        cycles(1);
      cycles(60);
      model.dma_stop_tag = -1;
      model.dma_ready_percent = 100;
    end

    wait_frame(fill);
    wait_xrdy(reuse);
    cycles(200);
    tqe_tb.u_reg.read(REG_DATA_DROPS, value);
    if (late.delivered == 0 && value != drops_before + 1)
      model.fail($sformatf("%s, %0d-byte fill: the frame sent before was neither forwarded nor counted (%s %0d)",
                           case_name, fill_bytes, "DATA_DROPS rose by", value - drops_before));
    send_frame(reuse, 0, 2048);
    reuse.cpl_hold = 0;
    filler.cpl_hold = 0;
    wait_responded(reuse);
    wait_responded(filler);
    quiet();
  endtask

  // directed: frames that admission drops for a tag committed on another port do not hold the tag's free
  task automatic drop_free();
    tqe_command write;
    tqe_command reader;
    tqe_command command;
    tqe_data_frame frame;
    prelude();
    tqe_tb.configure_queue(0, 0, 4);
    cycles(300);
    model.rx_rate[1] = 89;
    write = held_write(1, 0, 8 * 2048);
    write.known_tag = 0;
    write.cpl_wait_data = 0;
    tqe_tb.u_host.issue(write);
    wait_xrdy(write);
    write.cpl_hold = 0;
    wait_responded(write);
    cycles(60);
    reader = tqe_tb.u_host.read_command(2, 0, 512);
    reader.known_tag = 0;
    reader.cpl_hold = 1;
    reader.cpl_delay = 0;
    tqe_tb.u_host.issue(reader);
    wait_committed(reader);

    // the late data of the early-completed write names tag 0, which now belongs to the read on port 2
    for (int index = 0; index < 8; index++)
      frame = send_frame(write, index, 2048);
    cycles(200);
    reader.cpl_hold = 0;
    wait_responded(reader);
    cycles(45);
    command = tqe_tb.u_host.read_command(0, 0, 512);
    command.known_tag = 0;
    tqe_tb.u_host.issue(command);
    wait_responded(command);
    model.rx_rate[1] = 100;
  endtask

  // directed: completions of a port's old tags meet the sweep that follows its minimum-length reset; the
  // port's tags sit above every other port's, so the sweep reaches them last
  task automatic reset_sweep();
    for (int port = 0; port < PORT_COUNT; port++)
      sweep_case(port);
  endtask

  task automatic sweep_case(input int port);
    tqe_command others[$];
    tqe_command old[$];
    tqe_command writes[$];
    tqe_command command;
    int other;
    int done;
    int waited;
    prelude(160.0);
    for (int queue = 0; queue < 5; queue++)
      tqe_tb.configure_queue(queue, 0, 4);
    cycles(300);

    // low tags for the other ports, high tags for the port to reset
    other = 0;
    for (int index = 0; index < 132; index++) begin
      other = (other + 1) % PORT_COUNT;
      if (other == port)
        other = (other + 1) % PORT_COUNT;
      command = tqe_tb.u_host.flush_command(other, other);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      others.push_back(command);
    end
    foreach (others[index])
      wait_committed(others[index]);
    for (int index = 0; index < 60; index++) begin
      if (index % 2 == 0)
        command = tqe_tb.u_host.flush_command(port, port);
      else
        command = tqe_tb.u_host.read_command(port, port, 512);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      old.push_back(command);
    end
    foreach (old[index])
      wait_committed(old[index]);

    // two writes whose transfer-readies wait at the port's MAC
    model.tx_ready_percent[port] = 0;
    for (int index = 0; index < 2; index++) begin
      command = held_write(port, port, 4096);
      tqe_tb.u_host.issue(command);
      writes.push_back(command);
    end
    wait_committed(writes[$]);
    cycles(100);

    tqe_tb.pulse_resets(6'(1 << port), 160.0);
    model.tx_ready_percent[port] = 100;
    cycles(30);

    // the old tags complete while the sweep runs, then every other port's
    foreach (old[index])
      old[index].cpl_hold = 0;
    waited = 0;
    done = 0;
    while (done < old.size() && waited < 2000) begin
      cycles(1);
      waited++;
      done = 0;
      foreach (old[index])
        if (old[index].completed)
          done++;
    end
    foreach (others[index])
      others[index].cpl_hold = 0;
    foreach (others[index])
      wait_responded(others[index]);

    // the writes complete once the sweep has given them their closing beats
    cycles(1200);
    foreach (writes[index])
      writes[index].cpl_hold = 0;
    quiet();
    old = {old, writes};
    foreach (old[index])
      if (old[index].responded)
        model.fail($sformatf("port %0d: response of %s, committed before the port's reset, left after it", port,
                             old[index].describe()));
    model.settle();

    // a new exchange on the port
    command = tqe_tb.u_host.read_command(port, 4, 512);
    tqe_tb.u_host.issue(command);
    wait_responded(command);
    quiet();
  endtask

  // directed: the response builder waits only for data frames of the completion's own tag; a write's last
  // beat is held on dma_ while a read on another port and then the write itself complete
  task automatic dma_held_completion();
    tqe_command write;
    tqe_command reader;
    tqe_data_frame frame;
    int waited;
    prelude();
    tqe_tb.configure_queue(0, 0, 4);
    tqe_tb.configure_queue(1, 0, 4);
    cycles(300);
    write = held_write(0, 0, 64);
    write.cpl_wait_data = 0;
    tqe_tb.u_host.issue(write);
    reader = tqe_tb.u_host.read_command(1, 1, 512);
    reader.cpl_hold = 1;
    reader.cpl_delay = 0;
    tqe_tb.u_host.issue(reader);
    wait_xrdy(write);
    wait_committed(reader);

    // the frame's first beat is taken, its last one stays on dma_
    frame = send_frame(write, 0, 64);
    waited = 0;
    while (frame.delivered == 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    model.dma_ready_percent = 0;
    cycles(60);
    if (frame.done)
      model.fail("the write's last beat was taken with dma_tready low");

    reader.cpl_hold = 0;
    waited = 0;
    while (!reader.responded && waited < 600) begin
      cycles(1);
      waited++;
    end
    if (!reader.responded)
      model.fail($sformatf("%s: no response while a beat of tag %0d waits on dma_", reader.describe(),
                           write.tag));

    write.cpl_hold = 0;
    wait_completed(write);
    cycles(300);
    if (write.responded && !frame.done)
      model.fail($sformatf("%s: response sent while the last beat of its data frame waits on dma_",
                           write.describe()));
    model.dma_ready_percent = 100;
    wait_frame(frame);
    wait_responded(write);
    wait_responded(reader);
    quiet();
  endtask

  // directed: a request of port 0's register and a response meet at the last free place of the port's
  // transmit request queue, which holds three transfer-readies behind a stalled MAC
  localparam int PLACE_RESPONSE_FIRST = 0;
  localparam int PLACE_REQUEST_FIRST = 1;

  task automatic last_place();
    int capacity;
    int fillers;
    prelude();
    tqe_tb.configure_queue(1, 0, 8);
    tqe_tb.configure_queue(2, 0, 0);
    cycles(300);
    place_capacity(0, 1, capacity);
    // the partition takes capacity - 5 of them, the queue four and the register one
    fillers = capacity - 2;
    $display("FIGURE last_place_fillers %0d", fillers);
    if (fillers < 3) begin
      model.fail($sformatf("port 0 took only %0d held writes with its MAC stalled", capacity));
      return;
    end
    place_search(0, fillers);

    // the reply's search starts from a full reset
    prelude();
    tqe_tb.configure_queue(1, 0, 8);
    tqe_tb.configure_queue(2, 0, 0);
    cycles(300);
    place_search(1, fillers);
  endtask

  // held writes on one port with its MAC stalled, one at a time, until one is not committed because the
  // transfer-ready before it waits in the port's request register
  task automatic place_capacity(input int port, input int queue, output int capacity);
    tqe_command held[$];
    tqe_command command;
    tqe_command waiting;
    int waited;
    model.tx_ready_percent[port] = 0;
    capacity = 0;
    for (int index = 0; index < 40; index++) begin
      command = held_write(port, queue, 512);
      tqe_tb.u_host.issue(command);
      held.push_back(command);
      waited = 0;
      while (!command.committed && waited < 200) begin
        cycles(1);
        waited++;
      end
      if (!command.committed)
        break;
      capacity++;
    end

    // The write whose transfer-ready waits in the register fails before its data. Its completion is set
    // aside behind the full queue, and the transfer-ready must still leave first.
    waiting = null;
    if (capacity > 0 && capacity < held.size()) begin
      waiting = held[capacity - 1];
      waiting.cpl_status = STATUS_DATA_TRANSFER_ERROR;
      waiting.cpl_xfer = 0;
      waiting.cpl_hold = 0;
      wait_completed(waiting);
      cycles(100);
    end
    else begin
      model.fail($sformatf("port %0d: no held write waited for the request register", port));
    end

    model.tx_ready_percent[port] = 100;
    foreach (held[index])
      wait_xrdy(held[index]);
    if (waiting != null)
      wait_responded(waiting);
    foreach (held[index])
      held[index].cpl_hold = 0;
    quiet();
  endtask

  // the boundary between the offsets at which the response is queued first and those at which the
  // request is, with both sides of it run
  task automatic place_search(input bit reply, input int fillers);
    string kind;
    string sweep;
    int errors_before;
    int low;
    int high;
    int middle;
    int outcome;
    kind = reply ? "BA_RJT" : "transfer-ready";
    errors_before = model.errors;
    low = 0;
    high = 32;
    place_trial(reply, low, fillers, outcome);
    sweep = $sformatf(" %0d:%0d", low, outcome);
    if (outcome != PLACE_RESPONSE_FIRST)
      model.fail($sformatf("%s at offset %0d: the request left ahead of the response released with it", kind, low));
    place_trial(reply, high, fillers, outcome);
    sweep = {sweep, $sformatf(" %0d:%0d", high, outcome)};
    if (outcome != PLACE_REQUEST_FIRST)
      model.fail($sformatf("%s at offset %0d: the response left ahead of the request sent before it", kind, high));
    while (high - low > 1 && model.errors == errors_before) begin
      middle = (low + high) / 2;
      place_trial(reply, middle, fillers, outcome);
      sweep = {sweep, $sformatf(" %0d:%0d", middle, outcome)};
      if (outcome == PLACE_RESPONSE_FIRST)
        low = middle;
      else
        high = middle;
    end
    model.note($sformatf("%s against a response, offset:outcome (0 response first, 1 request first):%s", kind,
                         sweep));
  endtask

  // A held read R of port 0, then held writes whose transfer-readies fill the partition and three places
  // of the queue, then a write's command IU or an ABTS. R is completed offset core cycles after the
  // request's first word. Port 0's clock keeps one phase to the core clock, so an offset repeats its cycles.
  task automatic place_trial(input bit reply, input int offset, input int fillers, output int outcome);
    tqe_command fill[$];
    tqe_command completion;
    tqe_command command;
    tqe_command write;
    tqe_abort abort;
    realtime request_time;
    completion = tqe_tb.u_host.read_command(0, 2, 512);
    completion.cpl_hold = 1;
    completion.cpl_delay = 0;
    completion.cpl_dw0 = 32'h00000100 + 32'(offset);
    tqe_tb.u_host.issue(completion);
    wait_committed(completion);

    model.tx_ready_percent[0] = 0;
    for (int index = 0; index < fillers; index++) begin
      command = held_write(0, 1, 512);
      tqe_tb.u_host.issue(command);
      fill.push_back(command);
    end
    foreach (fill[index])
      wait_committed(fill[index]);
    cycles(40);

    write = null;
    abort = null;
    if (reply) begin
      abort = tqe_tb.u_host.send_abort(0, completion.sid, completion.oxid, 16'hFFFF);
      while (tqe_tb.u_rx0.item == null || tqe_tb.u_rx0.item.abort != abort)
        cycles(1);
    end
    else begin
      write = held_write(0, 1, 512);
      tqe_tb.u_host.issue(write);
      while (tqe_tb.u_rx0.item == null || tqe_tb.u_rx0.item.command != write)
        cycles(1);
    end
    cycles(offset);
    completion.cpl_hold = 0;
    wait_completed(completion);
    if (reply)
      while (!abort.passed)
        cycles(1);
    else
      wait_committed(write);
    cycles(40);

    // the MAC takes words again and the queue's order shows which came first
    model.tx_ready_percent[0] = 100;
    wait_responded(completion);
    if (reply) begin
      wait_reply(abort);
      request_time = abort.reply_time;
    end
    else begin
      wait_xrdy(write);
      request_time = write.xrdy_time;
    end
    outcome = completion.responded_time < request_time ? PLACE_RESPONSE_FIRST : PLACE_REQUEST_FIRST;
    foreach (fill[index])
      if (fill[index].xrdy_seen && (fill[index].xrdy_time > request_time ||
                                    fill[index].xrdy_time > completion.responded_time))
        model.fail($sformatf("offset %0d: transfer-ready of %s, queued ahead, left after the %s or the response",
                             offset, fill[index].describe(), reply ? "BA_RJT" : "transfer-ready"));
    foreach (fill[index])
      fill[index].cpl_hold = 0;
    if (!reply)
      write.cpl_hold = 0;
    quiet();
  endtask

  // directed: port 2 goes down as the response builder sets its reject aside; the reject must count as
  // both an arrival and a completion of its queue, or as neither
  localparam int REJECT_ROUNDS = 6;

  task automatic reject_down();
    tqe_command held[$];
    tqe_command later[$];
    tqe_command command;
    int ports[3] = '{0, 1, 3};
    logic [31:0] row;
    logic [31:0] rsn;
    string counted;
    prelude(160.0);
    tqe_tb.configure_queue(0, 0, 8);
    tqe_tb.configure_queue(1, 0, 0);
    for (int round = 0; round < REJECT_ROUNDS; round++)
      tqe_tb.configure_queue(16 + round, 0, 0);
    cycles(300);

    // every tag held by reads of ports 0, 1 and 3, and port 2's MAC stalled
    model.tx_ready_percent[2] = 0;
    for (int index = 0; index < 256; index++) begin
      command = tqe_tb.u_host.read_command(ports[index % 3], 0, 512);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      held.push_back(command);
    end
    foreach (held[index])
      wait_committed(held[index]);

    for (int round = 0; round < REJECT_ROUNDS; round++) begin
      // twelve rejects fill port 2's transmit path and the later ones are set aside; after a reset they
      // wait for the sweep
      for (int index = 0; index < 12; index++) begin
        command = tqe_tb.u_host.read_command(2, 1, 512);
        tqe_tb.u_host.issue(command);
      end
      while (!tqe_tb.u_host.idle())
        cycles(1);
      cycles(60);

      // one more reject, and the port's reset 1.5 to 4 core cycles after its last word
      command = tqe_tb.u_host.read_command(2, 16 + round, 512);
      tqe_tb.u_host.issue(command);
      while (command.eop_time == 0) begin
        port_cycles(2, 1);
        #1ps;
      end
      #((0.5 * (round + 3) * model.core_period - (now_ns() - command.eop_time)) * 1ns);
      tqe_tb.pulse_resets(6'b000100, 160.0);
      model.queue_uncertain[1] = 1;
      model.queue_uncertain[16 + round] = 1;
    end

    model.tx_ready_percent[2] = 100;
    foreach (held[index])
      held[index].cpl_hold = 0;
    quiet();
    model.settle();

    // at rest every queue's tail and head agree, and the host's next command reports the head from its tail
    counted = "";
    for (int round = 0; round <= REJECT_ROUNDS; round++) begin
      int queue;
      queue = round < REJECT_ROUNDS ? 16 + round : 1;
      tqe_tb.u_reg.read(reg_queue_ptr(queue), row);
      tqe_tb.u_reg.read(reg_queue_rsn(queue), rsn);
      if (row[9:0] != row[19:10])
        model.fail($sformatf("queue %0d reads tail %0d and head %0d at rest after port 2's resets", queue, row[9:0],
                             row[19:10]));
      if (round < REJECT_ROUNDS)
        counted = {counted, $sformatf(" %0d", row[9:0])};
      model.queue_tail[queue] = row[9:0];
      model.queue_head[queue] = row[9:0];
      model.queue_phase[queue] = row[20];
      model.queue_count[queue] = row[30:21];
      model.queue_rsn[queue] = rsn;
      model.queue_uncertain[queue] = 0;
      model.snapshot(queue, 0);
    end
    model.note($sformatf("arrivals counted for the last reject of each round:%s", counted));
    for (int round = 0; round < REJECT_ROUNDS; round++) begin
      command = tqe_tb.u_host.read_command(0, 16 + round, 512);
      tqe_tb.u_host.issue(command);
      later.push_back(command);
    end
    foreach (later[index])
      wait_responded(later[index]);
    quiet();
    check_tags(0);
  endtask

  // directed: an ABTS on port 3, whose MAC takes no transmit words, holds only port 3's own requests
  task automatic abort_stall();
    tqe_command stalled[$];
    tqe_command fillers[$];
    tqe_command others[$];
    tqe_command command;
    tqe_command write;
    tqe_command first_late;
    tqe_abort abort;
    tqe_abort second;
    realtime issued_at[$];
    longint stalls_before;
    int capacity;
    int late;
    model.backend_overlap = 1;
    model.backend_reorder = 1;
    prelude();
    for (int queue = 0; queue < 4; queue++)
      tqe_tb.configure_queue(queue, 0, 4);
    cycles(300);
    place_capacity(3, 3, capacity);

    // a write of port 3 gets its transfer-ready and data, then port 3's MAC stops
    write = tqe_tb.u_host.write_command(3, 3, 512);
    write.cpl_hold = 1;
    tqe_tb.u_host.issue(write);
    wait_xrdy(write);
    cycles(model.rng.range(200, 600));
    model.tx_ready_percent[3] = 0;

    // transfer-readies of held writes fill port 3's transmit path and queue, and leave its request
    // register empty
    for (int index = 0; index < capacity - 1; index++) begin
      command = held_write(3, 3, 512);
      tqe_tb.u_host.issue(command);
      fillers.push_back(command);
    end
    foreach (fillers[index])
      wait_committed(fillers[index]);
    cycles(40);

    // the back-end completes 12 reads and commands without data of port 3, then the write
    for (int index = 0; index < 12; index++) begin
      if (index % 2 == 0)
        command = tqe_tb.u_host.read_command(3, 3, 512);
      else
        command = tqe_tb.u_host.flush_command(3, 3);
      command.cpl_delay = model.rng.range(5, 40);
      tqe_tb.u_host.issue(command);
      stalled.push_back(command);
    end
    foreach (stalled[index])
      wait_completed(stalled[index]);
    write.cpl_hold = 0;
    wait_completed(write);
    cycles(300);

    // The host aborts the write, whose response has not arrived. A tag that the abort orphans after its
    // completion is set aside is freed only once port 3's MAC takes words, so the lowest-free rule is not
    // judged until then. The reply waits in the request register.
    model.tag_strict = 0;
    abort = tqe_tb.u_host.abort_exchange(write);
    while (!abort.passed && !abort.cut && !abort.dropped)
      cycles(1);
    abort.expected = REPLY_ACCEPT;
    cycles(model.rng.range(20, 200));

    // ports 0 to 2 at 60% of the word rate, one command every 30 core cycles; halfway, port 3's host
    // aborts a held write before its transfer-ready, and that ABTS waits for the register
    for (int port = 0; port < 3; port++)
      model.rx_rate[port] = 60;
    stalls_before = tqe_tb.u_rx0.stalls + tqe_tb.u_rx1.stalls + tqe_tb.u_rx2.stalls;
    second = null;
    for (int index = 0; index < 18; index++) begin
      case (index % 3)
        0: command = tqe_tb.u_host.read_command(index % 3, index % 3, 4096);
        1: command = tqe_tb.u_host.write_command(index % 3, index % 3, 1024);
        default: command = tqe_tb.u_host.flush_command(index % 3, index % 3);
      endcase
      command.cpl_delay = model.rng.range(5, 40);
      tqe_tb.u_host.issue(command);
      others.push_back(command);
      issued_at.push_back(now_ns());
      if (index == 8 && fillers.size() != 0)
        second = tqe_tb.u_host.abort_exchange(fillers[fillers.size() - 1]);
      cycles(30);
    end

    // each gets its response within 1,500 core cycles of being sent
    late = 0;
    first_late = null;
    foreach (others[index]) begin
      while (!others[index].responded && now_ns() < issued_at[index] + 1500.0 * model.core_period)
        cycles(1);
      if (!others[index].responded) begin
        late++;
        if (first_late == null)
          first_late = others[index];
      end
    end
    if (late != 0)
      model.fail($sformatf("%s: %0d of %0d commands of ports 0 to 2 %s, the first %s (%s)", abort.describe(), late,
                           others.size(), "without a response 1,500 core cycles after they were sent",
                           first_late.describe(), first_late.committed ? "committed" : "not committed"));
    if (tqe_tb.u_rx0.stalls + tqe_tb.u_rx1.stalls + tqe_tb.u_rx2.stalls != stalls_before)
      model.fail($sformatf("%s waits: mac_rx_ready of ports 0 to 2 fell in %0d cycles at 60%% of the word rate",
                           abort.describe(),
                           tqe_tb.u_rx0.stalls + tqe_tb.u_rx1.stalls + tqe_tb.u_rx2.stalls - stalls_before));
    if (!abort.closing_seen)
      model.fail($sformatf("%s: no abort closing beat while port 3's MAC was stopped", abort.describe()));
    if (second == null)
      model.fail("abort_stall: port 3 took no held write before its MAC stopped");
    else if (!second.passed)
      model.fail($sformatf("%s: never received whole by port 3", second.describe()));

    // port 3's exchanges and both replies once its MAC takes words again
    model.tx_ready_percent[3] = 100;
    wait_reply(abort);
    if (second != null)
      wait_reply(second);
    foreach (stalled[index])
      wait_responded(stalled[index]);
    foreach (fillers[index]) begin
      wait_xrdy(fillers[index]);
      fillers[index].cpl_hold = 0;
    end
    foreach (fillers[index])
      wait_responded(fillers[index]);
    foreach (others[index])
      wait_responded(others[index]);
    for (int port = 0; port < 3; port++)
      model.rx_rate[port] = 100;
    model.backend_overlap = 0;
    model.backend_reorder = 0;
    quiet();
    model.tag_strict = 1;
    check_queue(3);
  endtask

  // directed: a command IU of port P rejected for lack of a tag while P's transmit queue is full of
  // transfer-readies and the queue of port P ^ 2 is empty, for ports 0 and 1
  task automatic reject_stall();
    reject_stall_case(0);
    reject_stall_case(1);
  endtask

  task automatic reject_stall_case(input int port);
    tqe_command fillers[$];
    tqe_command held[$];
    tqe_command command;
    tqe_command rejected;
    int others[3];
    int capacity;
    int late;
    others = '{port ^ 1, port ^ 2, port ^ 3};
    prelude();
    tqe_tb.configure_queue(1, 0, 8);
    tqe_tb.configure_queue(2, 0, 0);
    cycles(300);
    place_capacity(port, 1, capacity);

    // transfer-readies of held writes fill port P's transmit path and queue, and leave its request
    // register empty
    model.tx_ready_percent[port] = 0;
    for (int index = 0; index < capacity - 1; index++) begin
      command = held_write(port, 1, 512);
      tqe_tb.u_host.issue(command);
      fillers.push_back(command);
    end
    foreach (fillers[index])
      wait_committed(fillers[index]);

    // every other tag held by reads of the other ports, which send nothing while held
    for (int index = 0; index < 256 - fillers.size(); index++) begin
      command = tqe_tb.u_host.read_command(others[index % 3], 1, 512);
      command.cpl_hold = 1;
      command.cpl_delay = 0;
      tqe_tb.u_host.issue(command);
      held.push_back(command);
    end
    foreach (held[index])
      wait_committed(held[index]);
    cycles(40);
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);

    // the reject must be set aside until port P's queue has room again
    rejected = tqe_tb.u_host.read_command(port, 2, 512);
    tqe_tb.u_host.issue(rejected);
    while (rejected.eop_time == 0)
      cycles(1);
    cycles(200);
    if (!rejected.rejected)
      model.fail($sformatf("%s: not rejected with every tag in use", rejected.describe()));

    model.tx_ready_percent[port] = 100;
    foreach (fillers[index])
      wait_xrdy(fillers[index]);
    wait_responded(rejected);
    late = 0;
    foreach (fillers[index])
      if (fillers[index].xrdy_seen && rejected.responded && fillers[index].xrdy_time > rejected.responded_time)
        late++;
    if (late != 0)
      model.fail($sformatf("port %0d: %0d of %0d transfer-readies queued ahead of the reject left after its response",
                           port, late, fillers.size()));

    foreach (fillers[index])
      fillers[index].cpl_hold = 0;
    foreach (held[index])
      held[index].cpl_hold = 0;
    quiet();
    tqe_tb.u_reg.check(REG_TAGS_IN_USE);
    tqe_tb.u_reg.check(REG_REJECTS);
    check_queue(2);
  endtask

  // directed: port 3's ABTS is the arbiter's last pick and stays undecided while a command IU of port 3 and
  // one of port 0 arrive whole, so that the next pick chooses between them
  task automatic arbiter_turn();
    tqe_command writes[3];
    tqe_abort aborts[3];
    tqe_command lower;
    tqe_command again;
    int waited;
    prelude();
    tqe_tb.configure_queue(0, 0, 4);
    cycles(300);
    foreach (writes[index]) begin
      writes[index] = held_write(3, 0, 512);
      tqe_tb.u_host.issue(writes[index]);
    end
    foreach (writes[index])
      wait_xrdy(writes[index]);
    cycles(50);

    // With dma_tready low the first closing beat fills the dma_ output and the second waits behind it.
    // The third ABTS cannot read the tracker while a closing beat waits, so it stays undecided and
    // holds every pick.
    model.dma_ready_percent = 0;
    cycles(4);
    foreach (writes[index])
      aborts[index] = tqe_tb.u_host.abort_exchange(writes[index]);
    wait_reply(aborts[0]);
    wait_reply(aborts[1]);
    waited = 0;
    while (!aborts[2].passed && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(60);
    if (!aborts[2].passed || aborts[2].replied)
      model.fail($sformatf("%s: answered while a closing beat waits on dma_, the case needs it undecided",
                           aborts[2].describe()));

    // a command IU of port 3 and one of port 0 arrive whole during the hold
    again = tqe_tb.u_host.read_command(3, 0, 512);
    lower = tqe_tb.u_host.read_command(0, 0, 512);
    tqe_tb.u_host.issue(again);
    tqe_tb.u_host.issue(lower);
    waited = 0;
    while ((again.eop_time == 0 || lower.eop_time == 0) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(100);
    if (lower.committed || again.committed || aborts[2].replied)
      model.fail({$sformatf("%s committed %0d and %s committed %0d before the third ABTS was answered",
                            again.describe(), again.committed, lower.describe(), lower.committed),
                  ", the case needs both waiting when the picks resume"});

    model.dma_ready_percent = 100;
    wait_committed(lower);
    wait_committed(again);
    if (lower.committed && again.committed && again.sq_valid_time < lower.sq_valid_time)
      model.fail({$sformatf("%s left be_sq_ before %s, but port 3 was the last pick", again.describe(),
                            lower.describe()),
                  " and the ports' IUs are committed in turn, round robin (Interface specification, Commands",
                  " and tags)"});
    foreach (aborts[index])
      expect_reply(aborts[index], 1, 4000);

    foreach (writes[index])
      writes[index].cpl_hold = 0;
    foreach (writes[index])
      wait_completed(writes[index]);
    wait_responded(lower);
    wait_responded(again);
    quiet();
    check_tags(0);
    check_queue(0);
  endtask

  // stress: random traffic on all four ports with aborts, port resets, slow and stalled MACs and every tag
  // in use for long stretches; each port has queues 2P and 2P + 1 of its own
  tqe_command stress_commands[$];
  tqe_abort stress_aborts[$];
  tqe_command stress_held[$];
  bit stress_paused[PORT_COUNT];
  bit stress_sweeping[PORT_COUNT];
  int stress_holding;
  bit stress_resetting;
  int stress_limit[PORT_COUNT];
  int stress_tx_percent[PORT_COUNT];
  int stress_stalls[PORT_COUNT];

  task automatic stress();
    tqe_command command;
    int resets;
    int holds;
    int stalls;
    prelude();
    for (int queue = 0; queue < 8; queue++)
      tqe_tb.configure_queue(queue, model.rng.chance(30) ? 0 : model.rng.range(300, 1023), model.rng.range(0, 9));
    for (int port = 0; port < PORT_COUNT; port++) begin
      model.rx_rate[port] = model.rng.range(40, 100);
      stress_tx_percent[port] = model.rng.range(30, 100);
      model.tx_ready_percent[port] = stress_tx_percent[port];
      stress_limit[port] = model.rng.range(4, 12);
    end
    model.dma_ready_percent = model.rng.range(60, 100);
    model.sq_ready_percent = model.rng.range(60, 100);
    model.backend_reorder = 1;
    // with every tag in use and transmit paths stalled the bench cannot tell when a tag is freed
    model.reject_race = 1;
    model.reject_loose = 1;
    model.tag_strict = 0;
    generating = 1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      automatic int index = port;
      fork
        stress_port(index);
      join_none
    end
    fork
      stress_progress();
    join_none

    // events
    resets = 0;
    holds = 0;
    stalls = 0;
    for (int step = 0; step < 14; step++) begin
      cycles(model.rng.range(2000, 5000));
      case (model.rng.below(5))
        0, 1: begin
          stress_reset(model.rng.below(PORT_COUNT));
          resets++;
        end
        2: begin
          stress_hold(model.rng.range(2000, 6000));
          holds++;
        end
        default: begin
          stress_stall(model.rng.below(PORT_COUNT), model.rng.range(1500, 5000));
          if (model.rng.chance(50))
            stress_stall(model.rng.below(PORT_COUNT), model.rng.range(1500, 5000));
          stalls++;
        end
      endcase
    end
    $display("FIGURE stress_resets %0d", resets);
    $display("FIGURE stress_holds %0d", holds);
    $display("FIGURE stress_stalls %0d", stalls);
    $display("FIGURE stress_aborts %0d", stress_aborts.size());

    // drain
    stop_traffic();
    foreach (stress_held[index])
      stress_held[index].cpl_hold = 0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      stress_stalls[port] = 0;
      model.tx_ready_percent[port] = 100;
    end
    quiet(60000);
    model.settle();
    stress_check();
  endtask

  // one port's commands, and now and then an ABTS for one of its open exchanges
  task automatic stress_port(input int port);
    tqe_command command;
    int kind;
    int length;
    while (generating) begin
      if (!stress_paused[port] && model.rx_queue[port].size() == 0 && open_count(port) < stress_limit[port]) begin
        kind = model.rng.below(8);
        length = model.rng.range(1, 12000);
        if (kind < 4) begin
          command = tqe_tb.u_host.write_command(port, 2 * port + model.rng.below(2), length);
          command.frame_payload = 16 * model.rng.range(16, 132);
          if (model.rng.chance(5))
            command.bad_frame = model.rng.below(3);
          command.frames_planned = (length + command.frame_payload - 1) / command.frame_payload;
        end
        else if (kind < 7) begin
          command = tqe_tb.u_host.read_command(port, 2 * port + model.rng.below(2), length);
        end
        else begin
          command = tqe_tb.u_host.flush_command(port, 2 * port + model.rng.below(2));
          command.opcode = 8'h00;
        end
        command.cpl_delay = model.rng.range(0, 60);
        if (model.rng.chance(8))
          command.cpl_status = 15'(model.rng.next());
        if (model.rng.chance(8))
          command.cpl_dw0 = model.rng.next();
        if (model.rng.chance(5))
          command.fuse = 2'(model.rng.range(1, 3));
        track(command);
        stress_commands.push_back(command);
        if (model.rng.chance(6))
          stress_abort(port);
      end
      port_cycles(port, 1);
    end
  endtask

  function automatic void stress_abort(int port);
    tqe_command candidates[$];
    tqe_command target;
    tqe_abort abort;
    foreach (open_commands[port][index]) begin
      target = open_commands[port][index];
      if (!target.responded && !target.abort_sent && !target.dropped && !target.orphaned && !target.uncertain &&
          !target.rejected)
        candidates.push_back(target);
    end
    if (candidates.size() == 0)
      return;
    target = candidates[model.rng.below(candidates.size())];
    // The host sends no further frame of an exchange after its ABTS. The back-end still waits for the
    // frames already sent, whose errors a BA_RJT leaves in the response.
    for (int index = model.rx_data_queue[port].size() - 1; index >= 0; index--)
      if (model.rx_data_queue[port][index].frame != null &&
          model.rx_data_queue[port][index].frame.command == target) begin
        model.rx_data_queue[port].delete(index);
        target.frames_queued--;
      end
    target.frames_planned = target.frames_queued;
    case (model.rng.below(4))
      0: abort = tqe_tb.u_host.send_abort(port, target.sid, target.oxid, 16'hFFFF);
      1: abort = tqe_tb.u_host.send_abort(port, target.sid, target.oxid, 16'(model.rng.range(256, 16'hFFFE)));
      default: abort = tqe_tb.u_host.abort_exchange(target);
    endcase
    stress_aborts.push_back(abort);
  endfunction

  // A port reset in traffic. The port then stops sending, and once its exchanges have settled its
  // queues' rows must show tail and head equal before they are set again.
  task automatic stress_reset(input int port);
    tqe_command waiting[$];
    logic [31:0] row;
    int waited;
    stress_resetting = 1;
    stress_paused[port] = 1;
    // The port's completions wait until its sweep has ended, because a write whose completion the
    // response builder reads before the sweep gets no abort closing beat.
    stress_sweeping[port] = 1;
    foreach (stress_commands[index])
      if (stress_commands[index].port == port && !stress_commands[index].completed &&
          !stress_commands[index].dropped) begin
        stress_commands[index].cpl_hold = 1;
        waiting.push_back(stress_commands[index]);
      end
    tqe_tb.pulse_resets(6'(1 << port), 160.0 + 20.0 * model.rng.below(12));
    cycles(1100);
    stress_sweeping[port] = 0;
    foreach (waiting[index])
      waiting[index].cpl_hold = 0;
    stress_stalls[port] = 0;
    model.tx_ready_percent[port] = stress_tx_percent[port];
    waited = 0;
    while (!stress_rest(port) && waited < 30000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 30000)
      model.fail($sformatf("port %0d did not come to rest within 30,000 core cycles of its reset", port));
    cycles(1500);
    for (int queue = 2 * port; queue < 2 * port + 2; queue++) begin
      tqe_tb.u_reg.read(reg_queue_ptr(queue), row);
      if (row[9:0] != row[19:10])
        model.fail($sformatf("queue %0d reads tail %0d and head %0d at rest after port %0d's reset", queue, row[9:0],
                             row[19:10], port));
      tqe_tb.u_reg.write(reg_queue_ptr(queue), 0);
      tqe_tb.u_reg.write(reg_queue_rsn(queue), 0);
    end
    stress_paused[port] = 0;
    stress_resetting = 0;
  endtask

  // nothing of the port is still on its way through the top or the agents
  function automatic bit stress_rest(int port);
    tqe_rx_item item;
    int word;
    item = receive_item(port, word);
    if (item != null || model.rx_queue[port].size() != 0 || model.rx_data_queue[port].size() != 0 ||
        tqe_tb.u_host.writes[port].size() != 0)
      return 0;
    foreach (model.backend_waiting[index])
      if (model.backend_waiting[index].port == port)
        return 0;
    foreach (model.cq_queue[index])
      if (model.cq_queue[index].command != null && model.cq_queue[index].command.port == port)
        return 0;
    foreach (model.completions[index])
      if (model.completions[index].command.port == port)
        return 0;
    foreach (model.pending[port][index])
      if (!model.pending[port][index].uncertain && !model.pending[port][index].maybe_reject)
        return 0;
    foreach (model.xrdy_expect[port][index])
      if (!model.xrdy_expect[port][index].optional)
        return 0;
    foreach (model.rsp_expect[port][index])
      if (!model.rsp_expect[port][index].optional)
        return 0;
    foreach (model.abort_expect[port][index])
      if (!model.abort_expect[port][index].optional)
        return 0;
    return 1;
  endfunction

  // every tag in use for a while: held commands of all ports besides the traffic, which is then rejected
  task automatic stress_hold(input int length);
    tqe_command command;
    int port;
    for (int index = 0; index < 250; index++) begin
      port = model.rng.below(PORT_COUNT);
      if (stress_paused[port])
        continue;
      if (model.rng.chance(50))
        command = tqe_tb.u_host.read_command(port, 2 * port + model.rng.below(2), model.rng.range(1, 8192));
      else
        command = tqe_tb.u_host.flush_command(port, 2 * port + model.rng.below(2));
      command.cpl_hold = 1;
      command.cpl_delay = model.rng.range(0, 20);
      tqe_tb.u_host.issue(command);
      stress_commands.push_back(command);
      stress_held.push_back(command);
    end
    stress_holding++;
    fork
      begin
        cycles(length);
        stress_holding--;
        foreach (stress_held[index])
          if (!stress_sweeping[stress_held[index].port])
            stress_held[index].cpl_hold = 0;
      end
    join_none
  endtask

  // a MAC that takes no transmit words for a while, and its host aborts an exchange whose response does
  // not come
  task automatic stress_stall(input int port, input int length);
    stress_stalls[port]++;
    model.tx_ready_percent[port] = 0;
    fork
      begin
        cycles(length / 2);
        if (!stress_paused[port])
          stress_abort(port);
        cycles(length - length / 2);
        if (stress_stalls[port] > 0)
          stress_stalls[port]--;
        if (stress_stalls[port] == 0)
          model.tx_ready_percent[port] = stress_tx_percent[port];
      end
    join_none
  endtask

  // Outside the hold phases and the resets, a command waiting on a port whose MAC takes words is committed
  // within 3,000 core cycles, whatever the stalled ports do.
  task automatic stress_progress();
    string waiting;
    string stalled;
    int last_commits;
    int idle;
    last_commits = model.commits;
    idle = 0;
    while (generating) begin
      cycles(1);
      waiting = "";
      stalled = "";
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (stress_stalls[port] != 0)
          stalled = {stalled, $sformatf(" %0d", port)};
        else if (!stress_paused[port])
          foreach (model.pending[port][index])
            if (!model.pending[port][index].uncertain && !model.pending[port][index].maybe_reject) begin
              waiting = {waiting, $sformatf(" %0d", port)};
              break;
            end
      end
      if (model.commits != last_commits || stress_holding != 0 || stress_resetting || waiting == "") begin
        last_commits = model.commits;
        idle = 0;
      end
      else if (++idle == 3000) begin
        model.fail($sformatf("no command committed for 3,000 core cycles while ports%s wait, MAC stalled on ports%s",
                             waiting, stalled == "" ? " none" : stalled));
      end
    end
  endtask

  // at the end every tag is free, every queue's tail and head agree, and every command and ABTS was answered
  // or ended by its port's reset
  task automatic stress_check();
    logic [31:0] row;
    int unanswered;
    check_tags(0);
    for (int queue = 0; queue < 8; queue++) begin
      tqe_tb.u_reg.read(reg_queue_ptr(queue), row);
      if (row[9:0] != row[19:10])
        model.fail($sformatf("queue %0d reads tail %0d and head %0d at the end", queue, row[9:0], row[19:10]));
    end
    unanswered = 0;
    foreach (stress_commands[index]) begin
      tqe_command command;
      command = stress_commands[index];
      if (!command.responded && !command.dropped && !command.aborted && !command.orphaned && !command.stale &&
          !command.uncertain) begin
        unanswered++;
        if (unanswered <= 5)
          model.fail($sformatf("%s: no response, and not ended by an abort or a reset", command.describe()));
      end
    end
    foreach (stress_aborts[index])
      if (stress_aborts[index].passed && !stress_aborts[index].replied && !stress_aborts[index].optional)
        model.fail($sformatf("%s: no reply", stress_aborts[index].describe()));
    $display("FIGURE stress_commands %0d", stress_commands.size());
  endtask

  // the directed cases run in processes of their own, as the abort cases do
  int directed_case;
  int directed_done;

  initial begin
    directed_case = 0;
    directed_done = 0;
  end

  task automatic directed(input int number);
    directed_case = number;
    wait (directed_done == number);
  endtask

  initial forever begin
    wait (directed_case == 1);
    tx_stall();
    directed_done = 1;
    wait (directed_case != 1);
  end

  initial forever begin
    wait (directed_case == 2);
    reset_held();
    directed_done = 2;
    wait (directed_case != 2);
  end

  initial forever begin
    wait (directed_case == 3);
    data_order();
    directed_done = 3;
    wait (directed_case != 3);
  end

  initial forever begin
    wait (directed_case == 4);
    drop_free();
    directed_done = 4;
    wait (directed_case != 4);
  end

  initial forever begin
    wait (directed_case == 5);
    reset_sweep();
    directed_done = 5;
    wait (directed_case != 5);
  end

  initial forever begin
    wait (directed_case == 6);
    dma_held_completion();
    directed_done = 6;
    wait (directed_case != 6);
  end

  initial forever begin
    wait (directed_case == 7);
    last_place();
    directed_done = 7;
    wait (directed_case != 7);
  end

  initial forever begin
    wait (directed_case == 8);
    reject_down();
    directed_done = 8;
    wait (directed_case != 8);
  end

  initial forever begin
    wait (directed_case == 9);
    abort_stall();
    directed_done = 9;
    wait (directed_case != 9);
  end

  initial forever begin
    wait (directed_case == 10);
    reject_stall();
    directed_done = 10;
    wait (directed_case != 10);
  end

  initial forever begin
    wait (directed_case == 11);
    arbiter_turn();
    directed_done = 11;
    wait (directed_case != 11);
  end

  // Each abort case runs in a process of its own, started by its number, so that the simulator builds it
  // apart from the other cases instead of inlining every case into one routine.
  localparam int ABORT_CASES = 14;
  int abort_case;
  int abort_done;

  initial begin
    abort_case = 0;
    abort_done = 0;
  end

  task automatic abort_cases(input int first, input int last);
    for (int number = first; number <= last; number++) begin
      abort_case = number;
      wait (abort_done == number);
    end
  endtask

  initial forever begin
    wait (abort_case == 1);
    abort_queued();
    abort_done = 1;
    wait (abort_case != 1);
  end

  initial forever begin
    wait (abort_case == 2);
    abort_partial();
    abort_done = 2;
    wait (abort_case != 2);
  end

  initial forever begin
    wait (abort_case == 3);
    abort_backend();
    abort_done = 3;
    wait (abort_case != 3);
  end

  initial forever begin
    wait (abort_case == 4);
    abort_lost_frame();
    abort_done = 4;
    wait (abort_case != 4);
  end

  initial forever begin
    wait (abort_case == 5);
    abort_twice();
    abort_done = 5;
    wait (abort_case != 5);
  end

  initial forever begin
    wait (abort_case == 6);
    abort_other();
    abort_done = 6;
    wait (abort_case != 6);
  end

  initial forever begin
    wait (abort_case == 7);
    abort_malformed();
    abort_done = 7;
    wait (abort_case != 7);
  end

  initial forever begin
    wait (abort_case == 8);
    abort_order();
    abort_done = 8;
    wait (abort_case != 8);
  end

  initial forever begin
    wait (abort_case == 9);
    abort_race();
    abort_done = 9;
    wait (abort_case != 9);
  end

  initial forever begin
    wait (abort_case == 10);
    abort_reset();
    abort_done = 10;
    wait (abort_case != 10);
  end

  initial forever begin
    wait (abort_case == 11);
    abort_many();
    abort_done = 11;
    wait (abort_case != 11);
  end

  initial forever begin
    wait (abort_case == 12);
    abort_free();
    abort_done = 12;
    wait (abort_case != 12);
  end

  initial forever begin
    wait (abort_case == 13);
    abort_read();
    abort_done = 13;
    wait (abort_case != 13);
  end

  initial forever begin
    wait (abort_case == 14);
    abort_commit_hold();
    abort_done = 14;
    wait (abort_case != 14);
  end

endmodule
