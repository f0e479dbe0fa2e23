// ============================================================================
// tgen_complex_mult.sv
// Fused complex multiply with one rounding per part
// ============================================================================

module tgen_complex_mult #(
  parameter int MULTS = 4
) (
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] w_re,
  // The four-multiply form reads b, w and quarter. The three-multiply form
  // reads b, the turned w_re and the three pre-sums.
  // verilator lint_off UNUSEDSIGNAL
  input  logic signed [15:0] w_im,
  input  logic               quarter,
  input  logic signed [16:0] b_sum,
  input  logic signed [16:0] w_difference,
  input  logic signed [16:0] w_sum,
  // verilator lint_on UNUSEDSIGNAL
  output logic signed [17:0] product_re,
  output logic signed [17:0] product_im
);

  localparam logic [32:0] ROUND      = 33'h0000_4000;
  localparam logic [32:0] NEGATE_ONE = 33'h0000_0002;
  localparam logic [32:0] NEGATE_TWO = 33'h0000_0004;

  // Rows and constant of each part, index 0 for re and 1 for im
  logic [32:0] rows [2][4];
  logic [32:0] constant [2];

  if (MULTS != 3 && MULTS != 4) begin : g_bad_mults
    $error("tgen_complex_mult: MULTS must be 3 or 4");
  end

  // --------------------------------------------------------------------------
  // Four-multiply form
  // --------------------------------------------------------------------------

  // A negated product enters as its inverted carry-save pair, and the two
  // missing ones are added to the constant. With a quarter turn the twiddle
  // is (-w_im, w_re), which gives re = -(b_re*w_im + b_im*w_re) and
  // im = b_re*w_re - b_im*w_im, so only the row routing changes.

  if (MULTS == 4) begin : g_four
    logic [32:0] sums [4];
    logic [32:0] carries [4];

    // Products re*re, im*im, re*im, im*re
    tgen_booth_mult #(.CARRY_SAVE(1)) u_rr (
      .multiplicand ({b_re[15], b_re}),
      .multiplier   (w_re),
      .product      (),
      .sum_row      (sums[0]),
      .carry_row    (carries[0])
    );

    tgen_booth_mult #(.CARRY_SAVE(1)) u_ii (
      .multiplicand ({b_im[15], b_im}),
      .multiplier   (w_im),
      .product      (),
      .sum_row      (sums[1]),
      .carry_row    (carries[1])
    );

    tgen_booth_mult #(.CARRY_SAVE(1)) u_ri (
      .multiplicand ({b_re[15], b_re}),
      .multiplier   (w_im),
      .product      (),
      .sum_row      (sums[2]),
      .carry_row    (carries[2])
    );

    tgen_booth_mult #(.CARRY_SAVE(1)) u_ir (
      .multiplicand ({b_im[15], b_im}),
      .multiplier   (w_re),
      .product      (),
      .sum_row      (sums[3]),
      .carry_row    (carries[3])
    );

    // Row routing
    assign rows[0][0] = quarter ? ~sums[2] : sums[0];
    assign rows[0][1] = quarter ? ~carries[2] : carries[0];
    assign rows[0][2] = quarter ? ~sums[3] : ~sums[1];
    assign rows[0][3] = quarter ? ~carries[3] : ~carries[1];
    assign rows[1][0] = quarter ? sums[0] : sums[2];
    assign rows[1][1] = quarter ? carries[0] : carries[2];
    assign rows[1][2] = quarter ? ~sums[1] : sums[3];
    assign rows[1][3] = quarter ? ~carries[1] : carries[3];

    assign constant[0] = quarter ? ROUND + NEGATE_TWO : ROUND + NEGATE_ONE;
    assign constant[1] = quarter ? ROUND + NEGATE_ONE : ROUND;
  end

  // --------------------------------------------------------------------------
  // Three-multiply form
  // --------------------------------------------------------------------------

  // k1 = w_re*(b_re+b_im), k2 = b_re*(w_im-w_re), k3 = b_im*(w_re+w_im),
  // re = k1 - k3 and im = k1 + k2. The 17-bit sums are formed a stage
  // earlier, so they take the multiplicand side of the Booth multipliers.

  if (MULTS == 3) begin : g_three
    logic [32:0] sums [3];
    logic [32:0] carries [3];

    tgen_booth_mult #(.CARRY_SAVE(1)) u_k1 (
      .multiplicand (b_sum),
      .multiplier   (w_re),
      .product      (),
      .sum_row      (sums[0]),
      .carry_row    (carries[0])
    );

    tgen_booth_mult #(.CARRY_SAVE(1)) u_k2 (
      .multiplicand (w_difference),
      .multiplier   (b_re),
      .product      (),
      .sum_row      (sums[1]),
      .carry_row    (carries[1])
    );

    tgen_booth_mult #(.CARRY_SAVE(1)) u_k3 (
      .multiplicand (w_sum),
      .multiplier   (b_im),
      .product      (),
      .sum_row      (sums[2]),
      .carry_row    (carries[2])
    );

    assign rows[0][0] = sums[0];
    assign rows[0][1] = carries[0];
    assign rows[0][2] = ~sums[2];
    assign rows[0][3] = ~carries[2];
    assign rows[1][0] = sums[0];
    assign rows[1][1] = carries[0];
    assign rows[1][2] = sums[1];
    assign rows[1][3] = carries[1];

    assign constant[0] = ROUND + NEGATE_ONE;
    assign constant[1] = ROUND;
  end

  // --------------------------------------------------------------------------
  // Fusion and rounding
  // --------------------------------------------------------------------------

  // The constant joins the first two rows in a row of full adders, which
  // reduce to two-input gates. Their sum takes the late input of the 4:2
  // stage, so the constant costs about one gate delay. All sums wrap at 33
  // bits, which still hold every result exactly because |re| and |im| never
  // exceed 2^31.

  logic [32:0] total [2];

  for (genvar part = 0; part < 2; part++) begin : g_fuse
    logic [32:0] early_sum;
    logic [31:0] early_majority;
    logic [32:0] early_carry;
    logic [32:0] fused_sum;
    logic [32:0] fused_carry;

    assign early_sum = rows[part][0] ^ rows[part][1] ^ constant[part];
    assign early_majority = (rows[part][0][31:0] & rows[part][1][31:0]) | (rows[part][0][31:0] & constant[part][31:0]) | (rows[part][1][31:0] & constant[part][31:0]);
    assign early_carry = {early_majority, 1'b0};

    tgen_compress42 u_compress (
      .in0       (early_carry),
      .in1       (rows[part][2]),
      .in2       (rows[part][3]),
      .in3       (early_sum),
      .sum_row   (fused_sum),
      .carry_row (fused_carry)
    );

    tgen_final_adder u_adder (
      .augend (fused_sum),
      .addend (fused_carry),
      .total  (total[part])
    );
  end

  assign product_re = total[0][32:15];
  assign product_im = total[1][32:15];

endmodule
