module tqe_reg_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  import tqe_model_pkg::*;

  int reset_cycles;
  bit armed;
  bit busy;
  int next_ticket;
  int serving;
  longint accesses;
  int timeout_cycles;
  realtime last_start;

  initial begin
    req = 0;
    we = 0;
    addr = 0;
    wdata = 0;
    armed = 0;
    timeout_cycles = 4000;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        reset_cycles++;
        armed = 1;
        if (ack && reset_cycles > 5)
          model.fail("reg_ack high while the register side is in reset");
      end
      else begin
        reset_cycles = 0;
        if (armed && ack && !req && !busy)
          model.fail("reg_ack high with no access");
      end
    end
  end

  // four-phase access; ok is 0 when a register-side reset cut it
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit ok);
    int waited;
    int ticket;
    // callers take turns in the order they came
    ticket = next_ticket++;
    while (busy || serving != ticket)
      @(negedge clk);
    busy = 1;
    ok = 0;
    value = 0;
    @(negedge clk);
    while (!rst_n)
      @(negedge clk);
    req = 1;
    we = write;
    addr = address;
    wdata = data;
    last_start = now_ns();
    accesses++;
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        req = 0;
        busy = 0;
        serving++;
        return;
      end
      if (ack) begin
        value = rdata;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        model.fail($sformatf("register access to %04h never acknowledged", address));
        @(negedge clk);
        req = 0;
        busy = 0;
        serving++;
        return;
      end
    end
    @(negedge clk);
    req = 0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (!rst_n)
        break;
      if (!ack)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        model.fail($sformatf("reg_ack for %04h never fell", address));
        break;
      end
    end
    ok = 1;
    busy = 0;
    serving++;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit ok;
    model.register_write_start(address, data);
    access(1, address, data, value, ok);
    if (ok)
      model.register_written(address, data);
  endtask

  // read and compare with the model; window allows any state passed during the access
  task automatic check(input logic [15:0] address, input bit window = 0);
    logic [31:0] value;
    bit ok;
    realtime start;
    start = now_ns();
    access(0, address, 0, value, ok);
    if (ok)
      model.check_read(address, value, start, window);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    bit ok;
    access(0, address, 0, value, ok);
  endtask

endmodule
