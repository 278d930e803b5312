module tqe_reg_block (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cnt_reject,
  input  logic        cnt_data_drop,
  input  logic        cnt_stray,
  input  logic [8:0]  tags_in_use,
  input  logic [3:0]  port_rx_frame,
  input  logic [3:0]  port_crc_error,
  input  logic [3:0]  port_drop,
  input  logic [3:0]  port_tx_frame,
  output logic [95:0] port_fcid,

  output logic        ptr_reg_valid,
  input  logic        ptr_reg_ready,
  output logic        ptr_reg_write,
  output logic [1:0]  ptr_reg_select,
  output logic [6:0]  ptr_reg_queue,
  output logic [31:0] ptr_reg_wdata,
  input  logic        ptr_reg_done,
  input  logic [31:0] ptr_reg_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h5451_4531;

  // register port side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_HOLD,
    PORT_RELEASE
  } port_state_t;

  port_state_t port_state;
  logic        rst_reg;
  logic        request_level;
  logic        core_busy;
  logic        core_done;
  logic        core_busy_sync;
  logic        core_done_sync;
  logic        start;
  logic        finish;
  logic [13:0] access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic [31:0] core_rdata;
  logic        access_clk;
  logic        rdata_clk;

  tqe_reset_sync u_reg_reset (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .rst   (rst_reg)
  );

  tqe_sync #(.WIDTH(2)) u_core_status_sync (
    .clk (clk_reg),
    .d   ({core_busy, core_done}),
    .q   ({core_busy_sync, core_done_sync})
  );

  // a new access starts only when the core side is idle, which also covers
  // an access that the core kept working on through a reset of this side
  assign start = (port_state == PORT_IDLE) & reg_req & ~core_busy_sync & ~core_done_sync & ~rst_reg;
  assign finish = (port_state == PORT_REQUEST) & core_done_sync;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE:
          if (start) begin
            port_state <= PORT_REQUEST;
            request_level <= 1'b1;
          end
        // the request to the core falls as soon as the core has answered,
        // so that a later core reset never repeats a finished access
        PORT_REQUEST:
          if (finish) begin
            port_state <= PORT_HOLD;
            request_level <= 1'b0;
            reg_ack <= 1'b1;
          end
        PORT_HOLD:
          if (~reg_req) begin
            port_state <= PORT_RELEASE;
            reg_ack <= 1'b0;
          end
        default:
          if (~core_busy_sync & ~core_done_sync)
            port_state <= PORT_IDLE;
      endcase
    end
  end

  tqe_clock_gate u_access_gate (
    .clk     (clk_reg),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= reg_addr[15:2];
    access_write <= reg_we;
    access_data <= reg_wdata;
  end

  tqe_clock_gate u_rdata_gate (
    .clk     (clk_reg),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_POINTER,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        capture;
  logic [13:0] address;
  logic        write;
  logic [31:0] data;
  logic        capture_clk;
  logic        issued;

  tqe_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk_core),
    .d   (request_level),
    .q   (request_sync)
  );

  // address and data are held on the register port side while the request
  // is up, and taken here once the synchronized request is seen
  assign capture = (core_state == CORE_IDLE) & request_sync;

  tqe_clock_gate u_capture_gate (
    .clk     (clk_core),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= access_address;
    write <= access_write;
    data <= access_data;
  end

  // decode, on word addresses
  logic       global_space;
  logic       port_space;
  logic       config_space;
  logic       pointer_space;
  logic [2:0] offset;
  logic [1:0] port;

  assign offset = address[2:0];
  assign port = address[4:3];
  assign global_space = (address[13:3] == 11'd0) & (offset <= 3'd4);
  assign port_space = (address[13:5] == 9'b0000_0001_0) & (offset <= 3'd4);
  assign config_space = address[13:7] == 7'b0001_000;
  assign pointer_space = address[13:8] == 6'b0010_00;

  // counters
  localparam int COUNTERS = 19;

  logic [COUNTERS-1:0] increment;
  logic [31:0]         counter [COUNTERS];

  assign increment = {port_tx_frame, port_drop, port_crc_error, port_rx_frame, cnt_stray, cnt_data_drop, cnt_reject};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    tqe_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (increment[index] | rst),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        value <= 32'd0;
      else
        value <= value + 32'd1;
    end

    assign counter[index] = value;
  end

  // port identifiers
  for (genvar index = 0; index < 4; index++) begin : g_fcid
    logic        fcid_clk;
    logic [23:0] value;

    tqe_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (rst | ((core_state == CORE_DECODE) & write & port_space & (port == index) & (offset == 3'd0))),
      .scan_en (scan_en),
      .gclk    (fcid_clk)
    );

    always_ff @(posedge fcid_clk) begin
      if (rst)
        value <= 24'd0;
      else
        value <= data[23:0];
    end

    assign port_fcid[24 * index +: 24] = value;
  end

  // local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (global_space) begin
      case (offset)
        3'd0: local_rdata = IDENTIFIER;
        3'd1: local_rdata = {23'd0, tags_in_use};
        3'd2: local_rdata = counter[0];
        3'd3: local_rdata = counter[1];
        default: local_rdata = counter[2];
      endcase
    end else if (port_space) begin
      case (offset)
        3'd0: local_rdata = {8'd0, port_fcid[24 * port +: 24]};
        3'd1: local_rdata = counter[3 + int'(port)];
        3'd2: local_rdata = counter[7 + int'(port)];
        3'd3: local_rdata = counter[11 + int'(port)];
        default: local_rdata = counter[15 + int'(port)];
      endcase
    end
  end

  // queue registers go through the pointer table as one of its requests
  assign ptr_reg_valid = (core_state == CORE_POINTER) & ~issued;
  assign ptr_reg_write = write;
  assign ptr_reg_select = config_space ? 2'd0 : {address[0], ~address[0]};
  assign ptr_reg_queue = config_space ? address[6:0] : address[7:1];
  assign ptr_reg_wdata = data;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      issued <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE:
          if (capture) begin
            core_state <= CORE_DECODE;
            core_busy <= 1'b1;
          end
        CORE_DECODE:
          if (config_space | pointer_space) begin
            core_state <= CORE_POINTER;
          end else begin
            core_state <= CORE_DONE;
            core_done <= 1'b1;
          end
        CORE_POINTER: begin
          if (ptr_reg_valid & ptr_reg_ready)
            issued <= 1'b1;
          if (issued & ptr_reg_done) begin
            core_state <= CORE_DONE;
            core_done <= 1'b1;
            issued <= 1'b0;
          end
        end
        default:
          if (~request_sync) begin
            core_state <= CORE_IDLE;
            core_busy <= 1'b0;
            core_done <= 1'b0;
          end
      endcase
    end
  end

  // read data, held while the acknowledge crosses back
  logic rdata_load;
  logic core_rdata_clk;

  assign rdata_load = ((core_state == CORE_DECODE) & ~config_space & ~pointer_space)
                    | ((core_state == CORE_POINTER) & issued & ptr_reg_done);

  tqe_clock_gate u_core_rdata_gate (
    .clk     (clk_core),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= (core_state == CORE_POINTER) ? ptr_reg_rdata : local_rdata;
  end

endmodule
