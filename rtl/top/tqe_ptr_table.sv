module tqe_ptr_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ptr_arr_valid,
  input  logic [6:0]  ptr_arr_queue,

  output logic        ptr_init_busy,

  input  logic        ptr_cpl_valid,
  output logic        ptr_cpl_ready,
  input  logic [6:0]  ptr_cpl_queue,
  input  logic        ptr_cpl_forced,

  output logic        ptr_res_valid,
  output logic [9:0]  ptr_res_head,
  output logic        ptr_res_phase,
  output logic [31:0] ptr_res_rsn,
  output logic        ptr_res_extended,

  input  logic        ptr_reg_valid,
  output logic        ptr_reg_ready,
  input  logic        ptr_reg_write,
  input  logic [1:0]  ptr_reg_select,
  input  logic [6:0]  ptr_reg_queue,
  input  logic [31:0] ptr_reg_wdata,
  output logic        ptr_reg_done,
  output logic [31:0] ptr_reg_rdata
);

  localparam logic [1:0] SELECT_CONFIG = 2'd0;
  localparam logic [1:0] SELECT_POINTER = 2'd1;
  localparam logic [1:0] SELECT_SEQUENCE = 2'd2;

  // every request is registered on entry, so that the grant starts from
  // local flops; an arrival needs no slot, it is granted in the next cycle
  logic        arrival_valid;
  logic [6:0]  arrival_queue;
  logic        completion_valid;
  logic [6:0]  completion_queue;
  logic        completion_forced;
  logic        register_valid;
  logic [6:0]  register_queue;
  logic        register_write;
  logic [1:0]  register_select;
  logic [31:0] register_data;
  logic        completion_clk;
  logic        register_clk;

  // U0 grant
  logic        init_busy;
  logic [6:0]  init_count;
  logic        grant_valid;
  logic        grant_completion;
  logic        grant_register;
  logic [6:0]  grant_queue;
  logic        grant_config_write;
  logic        grant_pointer_write;
  logic        grant_sequence_write;

  assign ptr_init_busy = init_busy;
  assign ptr_cpl_ready = ~completion_valid;
  assign ptr_reg_ready = ~register_valid;

  assign grant_completion = completion_valid & ~arrival_valid & ~init_busy;
  assign grant_register = register_valid & ~completion_valid & ~arrival_valid & ~init_busy;
  assign grant_valid = init_busy | arrival_valid | completion_valid | register_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
      completion_valid <= 1'b0;
      register_valid <= 1'b0;
    end else begin
      arrival_valid <= ptr_arr_valid;
      if (ptr_cpl_valid & ptr_cpl_ready)
        completion_valid <= 1'b1;
      else if (grant_completion)
        completion_valid <= 1'b0;
      if (ptr_reg_valid & ptr_reg_ready)
        register_valid <= 1'b1;
      else if (grant_register)
        register_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    arrival_queue <= ptr_arr_queue;
  end

  tqe_clock_gate u_completion_gate (
    .clk     (clk),
    .enable  (ptr_cpl_valid & ptr_cpl_ready),
    .scan_en (scan_en),
    .gclk    (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    completion_queue <= ptr_cpl_queue;
    completion_forced <= ptr_cpl_forced;
  end

  tqe_clock_gate u_register_gate (
    .clk     (clk),
    .enable  (ptr_reg_valid & ptr_reg_ready),
    .scan_en (scan_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    register_queue <= ptr_reg_queue;
    register_write <= ptr_reg_write;
    register_select <= ptr_reg_select;
    register_data <= ptr_reg_wdata;
  end

  always_comb begin
    if (init_busy)
      grant_queue = init_count;
    else if (arrival_valid)
      grant_queue = arrival_queue;
    else if (completion_valid)
      grant_queue = completion_queue;
    else
      grant_queue = register_queue;
  end

  assign grant_config_write = grant_register & register_write & (register_select == SELECT_CONFIG);
  assign grant_pointer_write = grant_register & register_write & (register_select == SELECT_POINTER);
  assign grant_sequence_write = grant_register & register_write & (register_select == SELECT_SEQUENCE);

  // clearing sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_count <= 7'd0;
    end else if (init_busy) begin
      init_count <= init_count + 7'd1;
      if (init_count == 7'd127)
        init_busy <= 1'b0;
    end
  end

  // configuration table: size, ratio and floor(size / 10) per queue
  logic [9:0]  write_size;
  logic [10:0] write_size_full;
  logic [18:0] write_scaled;
  logic [26:0] config_write_data;
  logic        config_write;
  logic [26:0] config_entry [128];
  logic [26:0] config_read;

  // size * 205 / 2048 equals floor(size / 10) for every size from 1 to 1024
  assign write_size = register_data[9:0];
  assign write_size_full = {write_size == 10'd0, write_size};
  assign write_scaled = write_size_full * 19'd205;
  assign config_write = init_busy | grant_config_write;
  assign config_write_data = init_busy ? 27'd0 : {write_scaled[17:11], register_data[25:16], write_size};

  for (genvar row = 0; row < 128; row++) begin : g_config
    logic        row_clk;
    logic [26:0] entry;

    tqe_clock_gate u_gate (
      .clk     (clk),
      .enable  (config_write & (grant_queue == row)),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= config_write_data;
    end

    assign config_entry[row] = entry;
  end

  assign config_read = config_entry[grant_queue];

  // forward selects for the next U1, decided here from the queue numbers
  logic        u1_valid;
  logic [6:0]  u1_queue;
  logic        u2_valid;
  logic [6:0]  u2_queue;
  logic        forward_u2_next;
  logic        forward_u3_next;

  assign forward_u2_next = u1_valid & (u1_queue == grant_queue);
  assign forward_u3_next = u2_valid & (u2_queue == grant_queue) & ~forward_u2_next;

  // pointer rows
  logic [63:0] read_data;
  logic        u2_write;
  logic [62:0] u2_row;
  logic [62:0] u2_resolved_row;

  tqe_regfile_128x64 u_rows (
    .clk           (clk),
    .read_enable   (grant_valid),
    .read_address  (grant_queue),
    .read_data     (read_data),
    .write_enable  (u2_write),
    .write_address (u2_queue),
    .write_data    ({1'b0, u2_resolved_row})
  );

  // U1 stage registers
  logic        u1_arrival;
  logic        u1_completion;
  logic        u1_register;
  logic        u1_pointer_write;
  logic        u1_sequence_write;
  logic        u1_init;
  logic        u1_forward_u2;
  logic        u1_forward_u3;
  logic        u1_forward_read;
  logic        u1_sequence_forward_u2;
  logic        u1_sequence_forward_u3;
  logic        u1_sequence_forward_read;
  logic        u1_forced;
  logic [1:0]  u1_select;
  logic [9:0]  u1_size;
  logic [9:0]  u1_ratio;
  logic [6:0]  u1_fraction;
  logic        u1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
      u1_arrival <= 1'b0;
      u1_completion <= 1'b0;
      u1_register <= 1'b0;
      u1_pointer_write <= 1'b0;
      u1_sequence_write <= 1'b0;
      u1_init <= 1'b0;
    end else begin
      u1_valid <= grant_valid;
      u1_arrival <= arrival_valid & ~init_busy;
      u1_completion <= grant_completion;
      u1_register <= grant_register;
      u1_pointer_write <= grant_pointer_write;
      u1_sequence_write <= grant_sequence_write;
      u1_init <= init_busy;
    end
  end

  tqe_clock_gate u_u1_gate (
    .clk     (clk),
    .enable  (grant_valid),
    .scan_en (scan_en),
    .gclk    (u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    u1_queue <= grant_queue;
    u1_forward_u2 <= forward_u2_next;
    u1_forward_u3 <= forward_u3_next;
    u1_forward_read <= ~forward_u2_next & ~forward_u3_next;
    u1_sequence_forward_u2 <= forward_u2_next;
    u1_sequence_forward_u3 <= forward_u3_next;
    u1_sequence_forward_read <= ~forward_u2_next & ~forward_u3_next;
    u1_forced <= completion_forced;
    u1_select <= register_select;
    u1_size <= config_read[9:0];
    u1_ratio <= config_read[19:10];
    u1_fraction <= config_read[26:20];
  end

  // U1 forward select; the pointer fields and the sequence number have
  // their own copies of the selects to halve the load on them
  logic [62:0] u3_row;
  logic [62:0] row;
  logic [9:0]  tail;
  logic [9:0]  head;
  logic        phase;
  logic [9:0]  count;
  logic [31:0] sequence_number;

  assign row[30:0] = ({31{u1_forward_read}} & read_data[30:0])
                   | ({31{u1_forward_u2}} & u2_resolved_row[30:0])
                   | ({31{u1_forward_u3}} & u3_row[30:0]);
  assign row[62:31] = ({32{u1_sequence_forward_read}} & read_data[62:31])
                    | ({32{u1_sequence_forward_u2}} & u2_resolved_row[62:31])
                    | ({32{u1_sequence_forward_u3}} & u3_row[62:31]);

  assign tail = row[9:0];
  assign head = row[19:10];
  assign phase = row[20];
  assign count = row[30:21];
  assign sequence_number = row[62:31];

  // increments, and wrap tests against size - 1 that need no carry chain
  function automatic logic next_is(input logic [9:0] value, input logic [9:0] target);
    logic [9:0] need;
    logic       match;
    need = value ^ target;
    match = need[0] & (need[1] == value[0]);
    for (int bit_index = 1; bit_index < 9; bit_index++)
      match = match & (need[bit_index + 1] == (need[bit_index] & value[bit_index]));
    return match;
  endfunction

  // the adders below are written out as carry-save and parallel-prefix
  // logic, so that synthesis starts from shallow forms on the U1 loop
  function automatic logic [9:0] step10(input logic [9:0] value);
    logic [9:0] carry;
    carry[0] = 1'b1;
    for (int bit_index = 1; bit_index < 10; bit_index++)
      carry[bit_index] = carry[bit_index - 1] & value[bit_index - 1];
    return value ^ carry;
  endfunction

  function automatic logic [31:0] step32(input logic [31:0] value);
    logic [31:0] ones;
    ones = value;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int bit_index = 31; bit_index >= distance; bit_index--)
        ones[bit_index] = ones[bit_index] & ones[bit_index - distance];
    end
    return value ^ {ones[30:0], 1'b1};
  endfunction

  function automatic logic sign12(input logic [11:0] left, input logic [11:0] right, input logic carry_in);
    logic [11:0] generated;
    logic [11:0] propagated;
    logic [11:0] half;
    half = left ^ right;
    generated = left & right;
    propagated = half;
    generated[0] = generated[0] | (half[0] & carry_in);
    for (int distance = 1; distance < 12; distance = distance * 2) begin
      for (int bit_index = 11; bit_index >= distance; bit_index--) begin
        generated[bit_index] = generated[bit_index] | (propagated[bit_index] & generated[bit_index - distance]);
        propagated[bit_index] = propagated[bit_index] & propagated[bit_index - distance];
      end
    end
    return half[11] ^ generated[10];
  endfunction

  function automatic logic [23:0] carry_save(input logic [11:0] first, input logic [11:0] second, input logic [11:0] third);
    logic [11:0] sum;
    logic [11:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[10:0], 1'b0, sum};
  endfunction

  logic [9:0]  tail_next;
  logic [9:0]  head_next;
  logic        tail_wrap;
  logic        head_wrap;
  logic [9:0]  count_step;

  assign count_step = step10(count);
  assign tail_wrap = next_is(tail, u1_size);
  assign head_wrap = next_is(head, u1_size);
  assign tail_next = tail_wrap ? 10'd0 : step10(tail);
  assign head_next = head_wrap ? 10'd0 : step10(head);

  // extended decision: ratio due, forced, or the queue at least 90% full
  logic [11:0] head_wide;
  logic [11:0] size_full;
  logic [11:0] tail_negated;
  logic [11:0] fraction_negated;
  logic [23:0] due_terms;
  logic [23:0] ahead_terms;
  logic [23:0] behind_terms;
  logic [23:0] wrapped_terms;
  logic        head_ahead;
  logic        full;
  logic        due;
  logic        extended;

  assign head_wide = {2'b00, head};
  assign size_full = {1'b0, u1_size == 10'd0, u1_size};
  assign tail_negated = ~{2'b00, tail};
  assign fraction_negated = ~{5'd0, u1_fraction};

  // count + 1 >= ratio, as the sign of ratio - count - 2; it also holds for ratio 0
  assign due_terms = carry_save({2'b00, u1_ratio}, ~{2'b00, count}, 12'hFFF);
  assign due = sign12(due_terms[23:12], due_terms[11:0], 1'b0);

  // occupancy after the head step (tail - new head, modulo size) against
  // size - floor(size / 10), as the sign of head - tail - floor(size / 10),
  // plus size where the new head is at or behind the tail
  assign ahead_terms = carry_save(head_wide, tail_negated, fraction_negated);
  assign behind_terms = carry_save(ahead_terms[11:0], ahead_terms[23:12] | 12'd1, size_full);
  assign wrapped_terms = carry_save(size_full, tail_negated, fraction_negated);
  assign head_ahead = ~sign12(head_wide, tail_negated, 1'b1);

  always_comb begin
    if (head_wrap)
      full = sign12(wrapped_terms[23:12], wrapped_terms[11:0], 1'b1);
    else if (head_ahead)
      full = sign12(ahead_terms[23:12] | 12'd1, ahead_terms[11:0], 1'b1);
    else
      full = sign12(behind_terms[23:12], behind_terms[11:0], 1'b1);
  end

  assign extended = due | u1_forced | full;

  // U1 result
  logic [9:0]  tail_result;
  logic [9:0]  head_result;
  logic        phase_result;
  logic [9:0]  count_result;
  logic [31:0] sequence_result;
  logic [31:0] register_result;

  always_comb begin
    tail_result = tail;
    head_result = head;
    phase_result = phase;
    count_result = count;
    sequence_result = sequence_number;
    if (u1_arrival)
      tail_result = tail_next;
    if (u1_completion) begin
      head_result = head_next;
      phase_result = phase ^ head_wrap;
      count_result = extended ? 10'd0 : count_step;
    end
    if (u1_pointer_write) begin
      tail_result = register_data[9:0];
      head_result = register_data[19:10];
      phase_result = register_data[20];
      count_result = 10'd0;
    end
    if (u1_sequence_write) begin
      sequence_result = register_data;
      count_result = 10'd0;
    end
    if (u1_init) begin
      tail_result = 10'd0;
      head_result = 10'd0;
      phase_result = 1'b0;
      count_result = 10'd0;
      sequence_result = 32'd0;
    end
  end

  always_comb begin
    case (u1_select)
      SELECT_CONFIG:
        register_result = {6'd0, u1_ratio, 6'd0, u1_size};
      SELECT_POINTER:
        register_result = {1'b0, row[30:0]};
      default:
        register_result = sequence_number;
    endcase
  end

  // U2 result registers drive the write port
  logic u2_completion;
  logic u2_register;
  logic u2_phase;
  logic u2_extended;
  logic u2_sequence_step;
  logic [31:0] u2_sequence_next;
  logic u2_clk;
  logic u2_register_clk;
  logic u3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      u2_valid <= 1'b0;
      u2_write <= 1'b0;
      u2_completion <= 1'b0;
      u2_register <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
      u2_write <= u1_arrival | u1_completion | u1_pointer_write | u1_sequence_write | u1_init;
      u2_completion <= u1_completion;
      u2_register <= u1_register;
    end
  end

  tqe_clock_gate u_u2_gate (
    .clk     (clk),
    .enable  (u1_valid),
    .scan_en (scan_en),
    .gclk    (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    u2_queue <= u1_queue;
    u2_row <= {sequence_result, count_result, phase_result, head_result, tail_result};
    u2_phase <= phase;
    u2_extended <= extended;
    u2_sequence_step <= u1_completion & extended;
    u2_sequence_next <= step32(sequence_number);
  end

  tqe_clock_gate u_u2_register_gate (
    .clk     (clk),
    .enable  (u1_register),
    .scan_en (scan_en),
    .gclk    (u2_register_clk)
  );

  always_ff @(posedge u2_register_clk) begin
    ptr_reg_rdata <= register_result;
  end

  // the sequence number and its successor are both registered, and the
  // extended decision picks one behind the result register, which keeps the
  // decision off the 32-bit carry and the carry off the write port
  assign u2_resolved_row[30:0] = u2_row[30:0];
  assign u2_resolved_row[62:31] = u2_sequence_step ? u2_sequence_next : u2_row[62:31];

  // copy of the row written at the last edge, which the macro still reads old
  tqe_clock_gate u_u3_gate (
    .clk     (clk),
    .enable  (u2_valid),
    .scan_en (scan_en),
    .gclk    (u3_clk)
  );

  always_ff @(posedge u3_clk) begin
    u3_row <= u2_resolved_row;
  end

  assign ptr_res_valid = u2_completion;
  assign ptr_res_head = u2_row[19:10];
  assign ptr_res_phase = u2_phase;
  assign ptr_res_rsn = u2_resolved_row[62:31];
  assign ptr_res_extended = u2_extended;
  assign ptr_reg_done = u2_register;

  // arrivals are never offered during the clearing sweep
  arrival_outside_sweep : assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(init_busy & arrival_valid));

endmodule
