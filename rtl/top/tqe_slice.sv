module tqe_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // the main register drives the output, the spare catches the word that
  // arrives while the output stalls, so both readies stay registered
  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;
  logic             out_take;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign in_ready = ~spare_valid & ~rst;
  assign out_valid = main_valid;
  assign out_data = main_data;

  assign in_take = in_valid & in_ready;
  assign out_take = main_valid & out_ready;
  assign main_load = (~main_valid | out_take) & (spare_valid | in_take);
  assign spare_load = in_take & main_valid & ~out_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (~main_valid | out_take)
        main_valid <= spare_valid | in_take;
      if (spare_load)
        spare_valid <= 1'b1;
      else if (~main_valid | out_take)
        spare_valid <= 1'b0;
    end
  end

  // data banks
  tqe_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  tqe_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
