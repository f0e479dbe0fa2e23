// ============================================================================
// tb_complex_mult.sv
// Four- and three-multiply forms side by side
// ============================================================================

module tb_complex_mult (
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic               quarter,
  input  logic signed [15:0] three_b_re,
  input  logic signed [15:0] three_b_im,
  input  logic signed [15:0] three_w_re,
  input  logic signed [16:0] b_sum,
  input  logic signed [16:0] w_difference,
  input  logic signed [16:0] w_sum,
  output logic signed [17:0] four_re,
  output logic signed [17:0] four_im,
  output logic signed [17:0] three_re,
  output logic signed [17:0] three_im
);

  tgen_complex_mult #(.MULTS(4)) u_four (
    .b_re         (b_re),
    .b_im         (b_im),
    .w_re         (w_re),
    .w_im         (w_im),
    .quarter      (quarter),
    .b_sum        ('0),
    .w_difference ('0),
    .w_sum        ('0),
    .product_re   (four_re),
    .product_im   (four_im)
  );

  tgen_complex_mult #(.MULTS(3)) u_three (
    .b_re         (three_b_re),
    .b_im         (three_b_im),
    .w_re         (three_w_re),
    .w_im         ('0),
    .quarter      (1'b0),
    .b_sum        (b_sum),
    .w_difference (w_difference),
    .w_sum        (w_sum),
    .product_re   (three_re),
    .product_im   (three_im)
  );

endmodule
