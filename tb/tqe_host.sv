module tqe_host (
  input logic clk
);

  import tqe_model_pkg::*;

  tqe_command writes[PORT_COUNT][$];
  int frames_sent;

  function automatic logic [23:0] initiator(int port, int which);
    return 24'h0A0001 + 24'(port << 8) + 24'(which << 16);
  endfunction

  // sends a command IU; a write's data follows its transfer-ready
  function automatic void issue(tqe_command command);
    model.finish_command(command);
    model.rx_queue[command.port].push_back(model.command_item(command));
    if (command.write && command.length != 0 && !command.bad_crc)
      writes[command.port].push_back(command);
  endfunction

  function automatic tqe_command write_command(int port, int queue, int length, int which = 0);
    return model.new_command(port, initiator(port, which), queue, 1, 0, 32'(length));
  endfunction

  function automatic tqe_command read_command(int port, int queue, int length, int which = 0);
    return model.new_command(port, initiator(port, which), queue, 0, 1, 32'(length));
  endfunction

  function automatic tqe_command flush_command(int port, int queue, int which = 0);
    return model.new_command(port, initiator(port, which), queue, 0, 0, 0);
  endfunction

  function automatic void send_other(int port, bytes_t bytes);
    model.rx_queue[port].push_back(model.other_item(bytes));
  endfunction

  // an ABTS goes out in turn with the port's command IUs
  function automatic tqe_abort send_abort(int port, logic [23:0] sid, logic [15:0] oxid, logic [15:0] rxid);
    tqe_abort abort;
    abort = model.new_abort(port, sid, oxid, rxid);
    model.rx_queue[port].push_back(model.abort_item(abort));
    return abort;
  endfunction

  // the host's own abort of an exchange, with the RX_ID that its transfer-ready gave
  function automatic tqe_abort abort_exchange(tqe_command command);
    command.abort_sent = 1;
    return send_abort(command.port, command.sid, command.oxid, command.xrdy_tag >= 0 ? 16'(command.xrdy_tag) :
                      16'hFFFF);
  endfunction

  function automatic void send_data_frame(tqe_data_frame frame);
    model.rx_data_queue[frame.port].push_back(model.data_item(frame));
    frames_sent++;
  endfunction

  function automatic void queue_data(tqe_command command);
    tqe_data_frame frame;
    int remaining;
    for (int index = 0; index < command.frames_planned; index++) begin
      remaining = int'(command.length) - index * command.frame_payload;
      frame = model.new_data_frame(command, index, remaining > command.frame_payload ? command.frame_payload :
                                   remaining);
      frame.bad_crc = (index == command.bad_frame);
      command.frames_queued++;
      send_data_frame(frame);
    end
  endfunction

  // a core reset ends every exchange; commands still to be sent go out afterwards
  function automatic void forget_all();
    for (int port = 0; port < PORT_COUNT; port++) begin
      writes[port].delete();
      model.rx_data_queue[port].delete();
    end
  endfunction

  // the host of a port that went down gives up what it had not sent
  function automatic void forget_port(int port);
    writes[port].delete();
    foreach (model.rx_queue[port][index])
      if (model.rx_queue[port][index].command != null)
        model.rx_queue[port][index].command.dropped = 1;
    model.rx_queue[port].delete();
    model.rx_data_queue[port].delete();
  endfunction

  function automatic bit idle();
    for (int port = 0; port < PORT_COUNT; port++)
      if (writes[port].size() != 0 || model.rx_queue[port].size() != 0 || model.rx_data_queue[port].size() != 0)
        return 0;
    return tqe_tb.u_rx0.item == null && tqe_tb.u_rx1.item == null && tqe_tb.u_rx2.item == null &&
           tqe_tb.u_rx3.item == null;
  endfunction

  // data goes out once the transfer-ready is seen and the entry has reached the back-end
  initial begin
    forever begin
      @(negedge clk);
      for (int port = 0; port < PORT_COUNT; port++)
        for (int index = 0; index < writes[port].size(); index++) begin
          tqe_command command;
          command = writes[port][index];
          if (command.dropped || command.rejected || command.orphaned || command.uncertain ||
              command.abort_sent) begin
            command.frames_planned = command.frames_queued;
            writes[port].delete(index);
            index--;
          end
          else if (command.xrdy_seen && command.committed) begin
            queue_data(command);
            writes[port].delete(index);
            index--;
          end
        end
    end
  end

endmodule
