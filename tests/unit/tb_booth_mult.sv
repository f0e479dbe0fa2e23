// ============================================================================
// tb_booth_mult.sv
// Forms of the Booth multiplier side by side
// ============================================================================

module tb_booth_mult (
  input  logic signed [16:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [32:0] full_product,
  output logic        [32:0] full_sum_row,
  output logic        [32:0] full_carry_row,
  output logic signed [32:0] split_product,
  output logic        [32:0] split_sum_row,
  output logic        [32:0] split_carry_row,
  output logic        [32:0] negated_sum_row,
  output logic        [32:0] negated_carry_row
);

  // Constant with bits below, at and above the column of the last increment
  localparam logic [32:0] ADDEND = 33'h1_A5A5_C3C3;

  tgen_booth_mult #(.CARRY_SAVE(0)) u_full (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (full_product),
    .sum_row      (full_sum_row),
    .carry_row    (full_carry_row)
  );

  tgen_booth_mult #(.CARRY_SAVE(1)) u_split (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (split_product),
    .sum_row      (split_sum_row),
    .carry_row    (split_carry_row)
  );

  tgen_booth_mult #(.CARRY_SAVE(1), .NEGATE(1'b1), .ADDEND(ADDEND)) u_negated (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (),
    .sum_row      (negated_sum_row),
    .carry_row    (negated_carry_row)
  );

endmodule
