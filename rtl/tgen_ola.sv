// ============================================================================
// tgen_ola.sv
// Window, overlap-add and output scale
// ============================================================================

module tgen_ola (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [5:0]  clear_addr,

  input  logic        out_start,
  input  logic [15:0] output_scale,

  input  logic        ola_valid,
  input  logic [6:0]  ola_m,
  input  logic [31:0] ola_lo,
  input  logic [31:0] ola_hi,

  output logic        tail_enable,
  output logic        tail_write,
  output logic [5:0]  tail_addr,
  output logic [63:0] tail_wdata,
  output logic [63:0] tail_wmask,
  input  logic [63:0] tail_rdata,

  output logic        push_valid,
  output logic [15:0] push_i,
  output logic [15:0] push_q,

  output logic        sat_out
);

  // --------------------------------------------------------------------------
  // Rounding
  // --------------------------------------------------------------------------

  // Each product takes its rounding constant into the carry-save rows, and
  // the next stage adds the rows and saturates. Bit 16 of a saturated value
  // flags saturation.

  localparam logic [32:0] ROUND_Q15 = 33'h0_0000_4000;
  localparam logic [32:0] ROUND_Q8  = 33'h0_0000_0080;

  function automatic logic [16:0] saturate_q15(input logic [17:0] rounded);
    if (rounded[17:15] != {3{rounded[17]}}) begin
      return {1'b1, rounded[17], {15{~rounded[17]}}};
    end
    return {1'b0, rounded[15:0]};
  endfunction

  function automatic logic [16:0] saturate_q8(input logic [24:0] rounded);
    if (rounded[24:15] != {10{rounded[24]}}) begin
      return {1'b1, rounded[24], {15{~rounded[24]}}};
    end
    return {1'b0, rounded[15:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  logic input_valid;
  logic product_valid;
  logic window_valid;
  logic sum_valid;
  logic scale_valid;
  logic output_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
      window_valid  <= 1'b0;
      sum_valid     <= 1'b0;
      scale_valid   <= 1'b0;
      output_valid  <= 1'b0;
    end else if (advance) begin
      input_valid   <= ola_valid;
      product_valid <= input_valid;
      window_valid  <= product_valid;
      sum_valid     <= window_valid;
      scale_valid   <= sum_valid;
      output_valid  <= scale_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Scale capture
  // --------------------------------------------------------------------------

  logic [15:0] scale;

  always_ff @(posedge clk) begin
    if (advance && out_start) begin
      scale <= output_scale;
    end
  end

  // --------------------------------------------------------------------------
  // Input and window lookup
  // --------------------------------------------------------------------------

  logic [15:0] window_lo;
  logic [15:0] window_hi;

  tgen_window_rom u_window_lo (
    .index (ola_m),
    .value (window_lo)
  );

  tgen_window_rom u_window_hi (
    .index (~ola_m),
    .value (window_hi)
  );

  logic        clk_input;
  logic [6:0]  input_m;
  logic [31:0] input_lo;
  logic [31:0] input_hi;
  logic [15:0] input_window_lo;
  logic [15:0] input_window_hi;

  tgen_clock_gate u_cg_input (
    .clk       (clk),
    .enable    (advance & ola_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_input)
  );

  always_ff @(posedge clk_input) begin
    input_m         <= ola_m;
    input_lo        <= ola_lo;
    input_hi        <= ola_hi;
    input_window_lo <= window_lo;
    input_window_hi <= window_hi;
  end

  // --------------------------------------------------------------------------
  // Window products
  // --------------------------------------------------------------------------

  // Order of the four products: lo re, lo im, hi re, hi im
  logic [15:0] window_operand [4];
  logic [15:0] sample_operand [4];
  logic [32:0] window_sum     [4];
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] window_carry   [4];
  // verilator lint_on UNUSEDSIGNAL

  assign window_operand[0] = input_window_lo;
  assign window_operand[1] = input_window_lo;
  assign window_operand[2] = input_window_hi;
  assign window_operand[3] = input_window_hi;
  assign sample_operand[0] = input_lo[15:0];
  assign sample_operand[1] = input_lo[31:16];
  assign sample_operand[2] = input_hi[15:0];
  assign sample_operand[3] = input_hi[31:16];

  for (genvar index = 0; index < 4; index++) begin : g_window_mult
    tgen_booth_mult #(.CARRY_SAVE(1), .ADDEND(ROUND_Q15)) u_mult (
      .multiplicand ({1'b0, window_operand[index]}),
      .multiplier   (sample_operand[index]),
      .product      (),
      .sum_row      (window_sum[index]),
      .carry_row    (window_carry[index])
    );
  end

  // Bit 0 of a carry row is always clear and is not stored
  logic        clk_product;
  logic [6:0]  product_m;
  logic [32:0] product_sum   [4];
  logic [32:1] product_carry [4];

  tgen_clock_gate u_cg_product (
    .clk       (clk),
    .enable    (advance & input_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_m <= input_m;
    for (int index = 0; index < 4; index++) begin
      product_sum[index]   <= window_sum[index];
      product_carry[index] <= window_carry[index][32:1];
    end
  end

  // --------------------------------------------------------------------------
  // Window rounding
  // --------------------------------------------------------------------------

  logic [16:0] window_rounded [4];

  for (genvar index = 0; index < 4; index++) begin : g_window_round
    // verilator lint_off UNUSEDSIGNAL
    logic [32:0] total;
    // verilator lint_on UNUSEDSIGNAL

    tgen_final_adder u_adder (
      .augend (product_sum[index]),
      .addend ({product_carry[index], 1'b0}),
      .total  (total)
    );

    assign window_rounded[index] = saturate_q15(total[32:15]);
  end

  logic        clk_window;
  logic [6:0]  window_m;
  logic [31:0] window_lo_result;
  logic [31:0] window_hi_result;
  logic        window_saturated;

  tgen_clock_gate u_cg_window (
    .clk       (clk),
    .enable    (advance & product_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_window)
  );

  always_ff @(posedge clk_window) begin
    window_m         <= product_m;
    window_lo_result <= {window_rounded[1][15:0], window_rounded[0][15:0]};
    window_hi_result <= {window_rounded[3][15:0], window_rounded[2][15:0]};
    window_saturated <= window_rounded[0][16] | window_rounded[1][16] | window_rounded[2][16] | window_rounded[3][16];
  end

  // --------------------------------------------------------------------------
  // Tail memory
  // --------------------------------------------------------------------------

  // Word a holds the tails of samples 2a and 2a + 1. It is read while sample
  // 2a is in the input register and written while sample 2a + 1 is in the
  // window register. With one word per advancing cycle the reads fall on odd
  // and the writes on even cycles of the burst, so the single port never sees
  // both in one cycle.

  logic tail_read;
  logic tail_store;
  logic tail_fetched;

  assign tail_read  = input_valid & ~input_m[0];
  assign tail_store = window_valid & window_m[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_fetched <= 1'b0;
    end else if (advance) begin
      tail_fetched <= tail_read;
    end
  end

  logic        clk_tail_read;
  logic [63:0] tail_word;

  tgen_clock_gate u_cg_tail_read (
    .clk       (clk),
    .enable    (advance & tail_fetched),
    .scan_en   (scan_en),
    .gated_clk (clk_tail_read)
  );

  always_ff @(posedge clk_tail_read) begin
    tail_word <= tail_rdata;
  end

  logic        clk_tail_even;
  logic [31:0] tail_even;

  tgen_clock_gate u_cg_tail_even (
    .clk       (clk),
    .enable    (advance & window_valid & ~window_m[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_tail_even)
  );

  always_ff @(posedge clk_tail_even) begin
    tail_even <= window_hi_result;
  end

  always_comb begin
    if (clearing) begin
      tail_enable = 1'b1;
      tail_write  = 1'b1;
      tail_addr   = clear_addr;
      tail_wdata  = '0;
    end else if (tail_store) begin
      tail_enable = advance;
      tail_write  = 1'b1;
      tail_addr   = window_m[6:1];
      tail_wdata  = {window_hi_result, tail_even};
    end else begin
      tail_enable = advance & tail_read;
      tail_write  = 1'b0;
      tail_addr   = input_m[6:1];
      tail_wdata  = {window_hi_result, tail_even};
    end
  end

  assign tail_wmask = '1;

  // --------------------------------------------------------------------------
  // Overlap-add
  // --------------------------------------------------------------------------

  logic [31:0] tail_sample;
  logic [16:0] sum_re;
  logic [16:0] sum_im;
  logic        overflow_re;
  logic        overflow_im;

  assign tail_sample = window_m[0] ? tail_word[63:32] : tail_word[31:0];

  assign sum_re = {window_lo_result[15], window_lo_result[15:0]} + {tail_sample[15], tail_sample[15:0]};
  assign sum_im = {window_lo_result[31], window_lo_result[31:16]} + {tail_sample[31], tail_sample[31:16]};

  assign overflow_re = sum_re[16] ^ sum_re[15];
  assign overflow_im = sum_im[16] ^ sum_im[15];

  logic        clk_sum;
  logic [15:0] sum_result_re;
  logic [15:0] sum_result_im;
  logic        sum_saturated;

  tgen_clock_gate u_cg_sum (
    .clk       (clk),
    .enable    (advance & window_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_result_re <= overflow_re ? {sum_re[16], {15{~sum_re[16]}}} : sum_re[15:0];
    sum_result_im <= overflow_im ? {sum_im[16], {15{~sum_im[16]}}} : sum_im[15:0];
    sum_saturated <= window_saturated | overflow_re | overflow_im;
  end

  // --------------------------------------------------------------------------
  // Scale products
  // --------------------------------------------------------------------------

  logic [32:0] scale_sum_re;
  logic [32:0] scale_sum_im;
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] scale_carry_re;
  logic [32:0] scale_carry_im;
  // verilator lint_on UNUSEDSIGNAL

  tgen_booth_mult #(.CARRY_SAVE(1), .ADDEND(ROUND_Q8)) u_scale_re (
    .multiplicand ({1'b0, scale}),
    .multiplier   (sum_result_re),
    .product      (),
    .sum_row      (scale_sum_re),
    .carry_row    (scale_carry_re)
  );

  tgen_booth_mult #(.CARRY_SAVE(1), .ADDEND(ROUND_Q8)) u_scale_im (
    .multiplicand ({1'b0, scale}),
    .multiplier   (sum_result_im),
    .product      (),
    .sum_row      (scale_sum_im),
    .carry_row    (scale_carry_im)
  );

  logic        clk_scale;
  logic [32:0] scale_row_sum_re;
  logic [32:1] scale_row_carry_re;
  logic [32:0] scale_row_sum_im;
  logic [32:1] scale_row_carry_im;
  logic        scale_saturated;

  tgen_clock_gate u_cg_scale (
    .clk       (clk),
    .enable    (advance & sum_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_scale)
  );

  always_ff @(posedge clk_scale) begin
    scale_row_sum_re   <= scale_sum_re;
    scale_row_carry_re <= scale_carry_re[32:1];
    scale_row_sum_im   <= scale_sum_im;
    scale_row_carry_im <= scale_carry_im[32:1];
    scale_saturated    <= sum_saturated;
  end

  // --------------------------------------------------------------------------
  // Output rounding and push
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] scale_total_re;
  logic [32:0] scale_total_im;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0] output_re;
  logic [16:0] output_im;

  tgen_final_adder u_adder_re (
    .augend (scale_row_sum_re),
    .addend ({scale_row_carry_re, 1'b0}),
    .total  (scale_total_re)
  );

  tgen_final_adder u_adder_im (
    .augend (scale_row_sum_im),
    .addend ({scale_row_carry_im, 1'b0}),
    .total  (scale_total_im)
  );

  assign output_re = saturate_q8(scale_total_re[32:8]);
  assign output_im = saturate_q8(scale_total_im[32:8]);

  logic clk_output;

  tgen_clock_gate u_cg_output (
    .clk       (clk),
    .enable    (advance & scale_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    push_i <= output_re[15:0];
    push_q <= output_im[15:0];
  end

  // The push register holds through a stall, so the push itself is
  // qualified here to enter the FIFO once.
  assign push_valid = output_valid & advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_out <= 1'b0;
    end else begin
      sat_out <= advance & scale_valid & (scale_saturated | output_re[16] | output_im[16]);
    end
  end

endmodule
