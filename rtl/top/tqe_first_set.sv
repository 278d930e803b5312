module tqe_first_set (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] vector_next,
  input  logic         insert_valid,
  input  logic [7:0]   insert_index,
  output logic         found,
  output logic [7:0]   index
);

  // lowest set bit in two stages: sixteen groups of sixteen from the
  // vector's next state, then the first group, with one index inserted late
  // for a bit set in the second stage's own cycle
  logic [15:0] group_any;
  logic [3:0]  group_index [16];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] <= |vector_next[16*group +: 16];
      group_index[group] <= 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--)
        if (vector_next[16*group + bit_index])
          group_index[group] <= 4'(bit_index);
    end
  end

  logic [15:0] group_first;
  logic        any;
  logic [7:0]  lowest;

  assign group_first = group_any & (~group_any + 1'b1);
  assign any = |group_any;

  always_comb begin
    lowest = 8'd0;
    for (int group = 0; group < 16; group++)
      if (group_first[group])
        lowest = lowest | {4'(group), group_index[group]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
      index <= 8'd0;
    end else begin
      found <= any | insert_valid;
      if (insert_valid & (~any | (insert_index < lowest)))
        index <= insert_index;
      else
        index <= lowest;
    end
  end

endmodule
