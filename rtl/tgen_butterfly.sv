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
  input  logic                 quarter,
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
  logic                 multiply_quarter;
  logic signed [16:0]   multiply_b_sum;
  logic signed [16:0]   multiply_w_difference;
  logic signed [16:0]   multiply_w_sum;

  // --------------------------------------------------------------------------
  // Pre-add stage
  // --------------------------------------------------------------------------

  // A quarter turn replaces the twiddle by (-w_im, w_re). The parent only
  // asserts it with w_im >= 0, so the negated real part fits in 16 bits.

  if (MULTS == 3) begin : g_pre_add
    logic signed [16:0] twiddle_re;
    logic signed [16:0] twiddle_im;

    assign twiddle_re = quarter ? -17'(w_im) : 17'(w_re);
    assign twiddle_im = quarter ? 17'(w_re) : 17'(w_im);

    always_ff @(posedge clk) begin
      multiply_tag <= in_tag;
      multiply_a_re <= a_re;
      multiply_a_im <= a_im;
      multiply_b_re <= b_re;
      multiply_b_im <= b_im;
      multiply_w_re <= twiddle_re[15:0];
      multiply_b_sum <= 17'(b_re) + 17'(b_im);
      multiply_w_difference <= twiddle_im - twiddle_re;
      multiply_w_sum <= twiddle_re + twiddle_im;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        multiply_valid <= 1'b0;
      end else begin
        multiply_valid <= in_valid;
      end
    end

    assign multiply_w_im = '0;
    assign multiply_quarter = 1'b0;
  end else begin : g_direct
    assign multiply_valid = in_valid;
    assign multiply_tag = in_tag;
    assign multiply_a_re = a_re;
    assign multiply_a_im = a_im;
    assign multiply_b_re = b_re;
    assign multiply_b_im = b_im;
    assign multiply_w_re = w_re;
    assign multiply_w_im = w_im;
    assign multiply_quarter = quarter;
    assign multiply_b_sum = '0;
    assign multiply_w_difference = '0;
    assign multiply_w_sum = '0;
  end

  // --------------------------------------------------------------------------
  // Complex multiply stage
  // --------------------------------------------------------------------------

  logic signed [17:0]   complex_re;
  logic signed [17:0]   complex_im;
  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic signed [17:0]   product_re;
  logic signed [17:0]   product_im;
  logic signed [15:0]   product_a_re;
  logic signed [15:0]   product_a_im;

  tgen_complex_mult #(.MULTS(MULTS)) u_multiply (
    .b_re         (multiply_b_re),
    .b_im         (multiply_b_im),
    .w_re         (multiply_w_re),
    .w_im         (multiply_w_im),
    .quarter      (multiply_quarter),
    .b_sum        (multiply_b_sum),
    .w_difference (multiply_w_difference),
    .w_sum        (multiply_w_sum),
    .product_re   (complex_re),
    .product_im   (complex_im)
  );

  always_ff @(posedge clk) begin
    product_tag <= multiply_tag;
    product_re <= complex_re;
    product_im <= complex_im;
    product_a_re <= multiply_a_re;
    product_a_im <= multiply_a_im;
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

  function automatic logic overflows(input logic signed [17:0] value);
    return value > 18'sd32767 || value < -18'sd32768;
  endfunction

  function automatic logic signed [15:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [17:0] half_sum_re;
  logic signed [17:0] half_sum_im;
  logic signed [17:0] half_difference_re;
  logic signed [17:0] half_difference_im;
  logic               product_overflow;
  logic               result_overflow;

  assign rounded_re = clamp(product_re);
  assign rounded_im = clamp(product_im);

  // Halving with round half up
  assign sum_re = 18'(product_a_re) + 18'(rounded_re) + 18'sd1;
  assign sum_im = 18'(product_a_im) + 18'(rounded_im) + 18'sd1;
  assign difference_re = 18'(product_a_re) - 18'(rounded_re) + 18'sd1;
  assign difference_im = 18'(product_a_im) - 18'(rounded_im) + 18'sd1;
  assign half_sum_re = sum_re >>> 1;
  assign half_sum_im = sum_im >>> 1;
  assign half_difference_re = difference_re >>> 1;
  assign half_difference_im = difference_im >>> 1;

  assign product_overflow = overflows(product_re) | overflows(product_im);
  assign result_overflow = overflows(half_sum_re) | overflows(half_sum_im) | overflows(half_difference_re) | overflows(half_difference_im);

  always_ff @(posedge clk) begin
    out_tag <= product_tag;
    y0_re <= clamp(half_sum_re);
    y0_im <= clamp(half_sum_im);
    y1_re <= clamp(half_difference_re);
    y1_im <= clamp(half_difference_im);
    saturated <= product_overflow | result_overflow;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

endmodule
