module tqe_tag_list (
  input  logic         clk,
  input  logic         rst,

  // lowest free tag, for a commit in this cycle
  output logic         available,
  output logic [7:0]   next_tag,
  input  logic         take,

  input  logic         free_valid,
  input  logic [7:0]   free_tag,

  output logic [255:0] in_use,
  output logic [8:0]   tags_in_use
);

  logic [255:0] in_use_next;
  logic         found;
  logic         settling;

  always_comb begin
    in_use_next = in_use;
    if (take)
      in_use_next[next_tag] = 1'b1;
    if (free_valid)
      in_use_next[free_tag] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
      tags_in_use <= 9'd0;
      settling <= 1'b1;
    end else begin
      in_use <= in_use_next;
      tags_in_use <= tags_in_use + 9'(take) - 9'(free_valid);
      settling <= take;
    end
  end

  // the search runs one cycle behind a take, so the cycle after a take has
  // no tag; the arbiter never commits in that cycle
  tqe_first_set u_search (
    .clk          (clk),
    .rst          (rst),
    .vector_next  (~in_use_next),
    .insert_valid (free_valid),
    .insert_index (free_tag),
    .found        (found),
    .index        (next_tag)
  );

  assign available = found & ~settling;

endmodule
