// ============================================================================
// tgen_complex_mult.sv
// Fused complex multiply in carry-save form
// ============================================================================

module tgen_complex_mult #(
  parameter int MULTS = 4
) (
  // The four-multiply form reads b and w. The three-multiply form reads b as
  // multipliers, the real part of w and the three pre-sums.
  // verilator lint_off UNUSEDSIGNAL
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic signed [16:0] b_sum,
  input  logic signed [16:0] w_difference,
  input  logic signed [16:0] w_sum,
  // verilator lint_on UNUSEDSIGNAL
  output logic        [32:0] sum_re,
  output logic        [32:0] carry_re,
  output logic        [32:0] sum_im,
  output logic        [32:0] carry_im
);

  // Round half up at bit 15
  localparam logic [32:0] ROUND = 33'h0_0000_4000;

  // Rows of each part, index 0 for re and 1 for im
  logic [32:0] rows [2][4];

  if (MULTS != 3 && MULTS != 4) begin : g_bad_mults
    $error("tgen_complex_mult: MULTS must be 3 or 4");
  end

  // --------------------------------------------------------------------------
  // Four-multiply form
  // --------------------------------------------------------------------------

  // re = b_re*w_re - b_im*w_im and im = b_re*w_im + b_im*w_re, with the
  // subtracted product negated in its Booth digits. The twiddle arrives
  // turned, so the rows need no routing.

  if (MULTS == 4) begin : g_four
    tgen_booth_mult #(.CARRY_SAVE(1), .ADDEND(ROUND)) u_rr (
      .multiplicand ({b_re[15], b_re}),
      .multiplier   (w_re),
      .product      (),
      .sum_row      (rows[0][0]),
      .carry_row    (rows[0][1])
    );

    tgen_booth_mult #(.CARRY_SAVE(1), .NEGATE(1'b1)) u_ii (
      .multiplicand ({b_im[15], b_im}),
      .multiplier   (w_im),
      .product      (),
      .sum_row      (rows[0][2]),
      .carry_row    (rows[0][3])
    );

    tgen_booth_mult #(.CARRY_SAVE(1), .ADDEND(ROUND)) u_ri (
      .multiplicand ({b_re[15], b_re}),
      .multiplier   (w_im),
      .product      (),
      .sum_row      (rows[1][0]),
      .carry_row    (rows[1][1])
    );

    tgen_booth_mult #(.CARRY_SAVE(1)) u_ir (
      .multiplicand ({b_im[15], b_im}),
      .multiplier   (w_re),
      .product      (),
      .sum_row      (rows[1][2]),
      .carry_row    (rows[1][3])
    );
  end

  // --------------------------------------------------------------------------
  // Three-multiply form
  // --------------------------------------------------------------------------

  // k1 = w_re*(b_re+b_im), k2 = b_re*(w_im-w_re), k3 = b_im*(w_re+w_im),
  // re = k1 - k3 and im = k1 + k2. The 17-bit sums are formed a stage
  // earlier, so they take the multiplicand side. k1 carries the rounding
  // constant into both parts, and k3 is formed negated.

  if (MULTS == 3) begin : g_three
    logic [32:0] k1_sum;
    logic [32:0] k1_carry;

    tgen_booth_mult #(.CARRY_SAVE(1), .ADDEND(ROUND)) u_k1 (
      .multiplicand (b_sum),
      .multiplier   (w_re),
      .product      (),
      .sum_row      (k1_sum),
      .carry_row    (k1_carry)
    );

    tgen_booth_mult #(.CARRY_SAVE(1)) u_k2 (
      .multiplicand (w_difference),
      .multiplier   (b_re),
      .product      (),
      .sum_row      (rows[1][2]),
      .carry_row    (rows[1][3])
    );

    tgen_booth_mult #(.CARRY_SAVE(1), .NEGATE(1'b1)) u_k3 (
      .multiplicand (w_sum),
      .multiplier   (b_im),
      .product      (),
      .sum_row      (rows[0][2]),
      .carry_row    (rows[0][3])
    );

    assign rows[0][0] = k1_sum;
    assign rows[0][1] = k1_carry;
    assign rows[1][0] = k1_sum;
    assign rows[1][1] = k1_carry;
  end

  // --------------------------------------------------------------------------
  // Fusion
  // --------------------------------------------------------------------------

  // All sums wrap at 33 bits, which still hold every result exactly because
  // |re| and |im| never exceed 2^31

  tgen_compress42 u_fuse_re (
    .in0       (rows[0][0]),
    .in1       (rows[0][1]),
    .in2       (rows[0][2]),
    .in3       (rows[0][3]),
    .sum_row   (sum_re),
    .carry_row (carry_re)
  );

  tgen_compress42 u_fuse_im (
    .in0       (rows[1][0]),
    .in1       (rows[1][1]),
    .in2       (rows[1][2]),
    .in3       (rows[1][3]),
    .sum_row   (sum_im),
    .carry_row (carry_im)
  );

endmodule
