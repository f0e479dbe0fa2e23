// ============================================================================
// tgen_butterfly.sv
// Pipelined radix-2 butterfly lane of the IFFT
// ============================================================================

module tgen_butterfly #(
  parameter int MULTS     = 4,
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [15:0]   a_re,
  input  logic signed [15:0]   a_im,
  input  logic signed [15:0]   b_re,
  input  logic signed [15:0]   b_im,
  input  logic signed [15:0]   w_re,
  input  logic signed [15:0]   w_im,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [15:0]   y0_re,
  output logic signed [15:0]   y0_im,
  output logic signed [15:0]   y1_re,
  output logic signed [15:0]   y1_im,
  output logic                 saturated
);

  if (MULTS != 3 && MULTS != 4) begin : g_bad_mults
    $error("tgen_butterfly: MULTS must be 3 or 4");
  end

  // Complex multiplier inputs and the values travelling beside them
  logic                 multiply_valid;
  logic [TAG_WIDTH-1:0] multiply_tag;
  logic signed [15:0]   multiply_a_re;
  logic signed [15:0]   multiply_a_im;
  logic signed [15:0]   multiply_b_re;
  logic signed [15:0]   multiply_b_im;
  logic signed [15:0]   multiply_w_re;
  logic signed [15:0]   multiply_w_im;
  logic signed [16:0]   multiply_b_sum;
  logic signed [16:0]   multiply_w_difference;
  logic signed [16:0]   multiply_w_sum;

  // --------------------------------------------------------------------------
  // Pre-add stage
  // --------------------------------------------------------------------------

  // The twiddle arrives turned by the parent in the last pass

  if (MULTS == 3) begin : g_pre_add
    always_ff @(posedge clk) begin
      multiply_tag <= in_tag;
      multiply_a_re <= a_re;
      multiply_a_im <= a_im;
      multiply_b_re <= b_re;
      multiply_b_im <= b_im;
      multiply_w_re <= w_re;
      multiply_b_sum <= 17'(b_re) + 17'(b_im);
      multiply_w_difference <= 17'(w_im) - 17'(w_re);
      multiply_w_sum <= 17'(w_re) + 17'(w_im);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        multiply_valid <= 1'b0;
      end else begin
        multiply_valid <= in_valid;
      end
    end

    assign multiply_w_im = '0;
  end else begin : g_direct
    assign multiply_valid = in_valid;
    assign multiply_tag = in_tag;
    assign multiply_a_re = a_re;
    assign multiply_a_im = a_im;
    assign multiply_b_re = b_re;
    assign multiply_b_im = b_im;
    assign multiply_w_re = w_re;
    assign multiply_w_im = w_im;
    assign multiply_b_sum = '0;
    assign multiply_w_difference = '0;
    assign multiply_w_sum = '0;
  end

  // --------------------------------------------------------------------------
  // Complex multiply stage
  // --------------------------------------------------------------------------

  // The product register holds both parts in carry-save form, index 0 for re
  // and 1 for im. Bit 0 of a carry row is always clear and is not stored.

  logic [32:0]          complex_sum   [2];
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0]          complex_carry [2];
  // verilator lint_on UNUSEDSIGNAL
  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [32:0]          product_sum   [2];
  logic [32:1]          product_carry [2];
  logic signed [16:0]   product_a     [2];

  tgen_complex_mult #(.MULTS(MULTS)) u_multiply (
    .b_re         (multiply_b_re),
    .b_im         (multiply_b_im),
    .w_re         (multiply_w_re),
    .w_im         (multiply_w_im),
    .b_sum        (multiply_b_sum),
    .w_difference (multiply_w_difference),
    .w_sum        (multiply_w_sum),
    .sum_re       (complex_sum[0]),
    .carry_re     (complex_carry[0]),
    .sum_im       (complex_sum[1]),
    .carry_im     (complex_carry[1])
  );

  // The +1 of the halving is added to a here, off the product's path
  always_ff @(posedge clk) begin
    product_tag <= multiply_tag;
    for (int part = 0; part < 2; part++) begin
      product_sum[part]   <= complex_sum[part];
      product_carry[part] <= complex_carry[part][32:1];
    end
    product_a[0] <= 17'(multiply_a_re) + 17'sd1;
    product_a[1] <= 17'(multiply_a_im) + 17'sd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Result stage
  // --------------------------------------------------------------------------

  // With a' = a + 1 and p the rounded product, y0 = (a' + p) >> 1 and
  // y1 = (a' - p) >> 1 = ~((p + ~a') >> 1). The floor in p commutes with the
  // halving, so each output is bits 32..16 of the rows plus a' or ~a' at bit
  // 15, one carry-propagate add after a row of full adders. A product beyond
  // 16 bits only selects between saturated results, which keeps its fanout
  // off the adders.

  function automatic logic [15:0] clamp(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{~value[16]}}};
    end
    return value[15:0];
  endfunction

  logic [15:0] result [2][2];
  logic        result_saturated [2];

  for (genvar part = 0; part < 2; part++) begin : g_result
    logic [17:0] sum_high;
    logic [17:0] carry_high;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] low_total;
    logic [17:0] product_total;
    // verilator lint_on UNUSEDSIGNAL
    logic        low_carry;
    logic        product_overflow;
    logic        product_negative;
    logic [16:0] saturated_high [2];
    logic [16:0] saturated_low  [2];
    logic        direct_overflow [2];

    assign sum_high   = product_sum[part][32:15];
    assign carry_high = product_carry[part][32:15];

    // Carry into bit 15
    tgen_final_adder #(.WIDTH(16)) u_low (
      .augend ({1'b0, product_sum[part][14:0]}),
      .addend ({1'b0, product_carry[part][14:1], 1'b0}),
      .total  (low_total)
    );

    assign low_carry = low_total[15];

    // Product range. The adders of bits 15 up take the low carry last, since
    // it comes from an add of its own (run r22).
    tgen_late_carry_adder #(.WIDTH(18)) u_product (
      .augend   (sum_high),
      .addend   (carry_high),
      .carry_in (low_carry),
      .total    (product_total)
    );

    assign product_overflow = product_total[17:15] != {3{product_total[17]}};
    assign product_negative = product_total[17];

    // Results for p = 32767 and p = -32768
    assign saturated_high[0] = 17'((18'(product_a[part]) + 18'sd32767) >>> 1);
    assign saturated_low[0]  = 17'((18'(product_a[part]) - 18'sd32768) >>> 1);
    assign saturated_high[1] = 17'((18'(product_a[part]) - 18'sd32767) >>> 1);
    assign saturated_low[1]  = 17'((18'(product_a[part]) + 18'sd32768) >>> 1);

    for (genvar side = 0; side < 2; side++) begin : g_side
      logic [17:0] addend;
      logic [17:0] merged_sum;
      logic [16:0] merged_majority;
      // verilator lint_off UNUSEDSIGNAL
      logic [17:0] total;
      // verilator lint_on UNUSEDSIGNAL
      logic [16:0] direct;

      assign addend = {product_a[part][16], product_a[part]} ^ {18{1'(side)}};
      assign merged_sum = sum_high ^ carry_high ^ addend;
      assign merged_majority = (sum_high[16:0] & carry_high[16:0]) | (sum_high[16:0] & addend[16:0]) | (carry_high[16:0] & addend[16:0]);

      tgen_late_carry_adder #(.WIDTH(18)) u_adder (
        .augend   (merged_sum),
        .addend   ({merged_majority, 1'b0}),
        .carry_in (low_carry),
        .total    (total)
      );

      assign direct = total[17:1] ^ {17{1'(side)}};
      assign direct_overflow[side] = direct[16] ^ direct[15];

      always_comb begin
        if (!product_overflow) begin
          result[part][side] = clamp(direct);
        end else if (product_negative) begin
          result[part][side] = clamp(saturated_low[side]);
        end else begin
          result[part][side] = clamp(saturated_high[side]);
        end
      end
    end

    // A saturated product raises the flag by itself
    assign result_saturated[part] = product_overflow | direct_overflow[0] | direct_overflow[1];
  end

  always_ff @(posedge clk) begin
    out_tag <= product_tag;
    y0_re <= result[0][0];
    y0_im <= result[1][0];
    y1_re <= result[0][1];
    y1_im <= result[1][1];
    saturated <= result_saturated[0] | result_saturated[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

endmodule
