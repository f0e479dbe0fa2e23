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
  output logic        [32:0] four_sum_re,
  output logic        [32:0] four_carry_re,
  output logic        [32:0] four_sum_im,
  output logic        [32:0] four_carry_im,
  output logic        [32:0] three_sum_re,
  output logic        [32:0] three_carry_re,
  output logic        [32:0] three_sum_im,
  output logic        [32:0] three_carry_im
);

  // Twiddle as the IFFT unit turns it ahead of the lane
  logic signed [15:0] turned_re;
  logic signed [15:0] turned_im;

  assign turned_re = quarter ? -w_im : w_re;
  assign turned_im = quarter ? w_re : w_im;

  tgen_complex_mult #(.MULTS(4)) u_four (
    .b_re         (b_re),
    .b_im         (b_im),
    .w_re         (turned_re),
    .w_im         (turned_im),
    .b_sum        ('0),
    .w_difference ('0),
    .w_sum        ('0),
    .sum_re       (four_sum_re),
    .carry_re     (four_carry_re),
    .sum_im       (four_sum_im),
    .carry_im     (four_carry_im)
  );

  tgen_complex_mult #(.MULTS(3)) u_three (
    .b_re         (three_b_re),
    .b_im         (three_b_im),
    .w_re         (three_w_re),
    .w_im         ('0),
    .b_sum        (b_sum),
    .w_difference (w_difference),
    .w_sum        (w_sum),
    .sum_re       (three_sum_re),
    .carry_re     (three_carry_re),
    .sum_im       (three_sum_im),
    .carry_im     (three_carry_im)
  );

endmodule
