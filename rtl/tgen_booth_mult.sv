// ============================================================================
// tgen_booth_mult.sv
// 17 x 16 radix-4 Booth multiplier
// ============================================================================

module tgen_booth_mult #(
  parameter int          CARRY_SAVE = 0,
  parameter bit          NEGATE     = 1'b0,
  parameter logic [32:0] ADDEND     = '0
) (
  input  logic signed [16:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [32:0] product,
  output logic        [32:0] sum_row,
  output logic        [32:0] carry_row
);

  // --------------------------------------------------------------------------
  // Booth encoding and partial products
  // --------------------------------------------------------------------------

  // Encoder of "54x54-bit Radix-4 Multiplier based on Modified Booth
  // Algorithm", Section 3. The double select is reduced to one XOR of the two
  // upper bits of the triplet, which is valid only because the single select
  // has priority in the selector below. NEGATE flips every sign, which
  // negates the product. A zero digit stays zero with either sign, because
  // its increment cancels the inverted row.

  logic [16:0] padded;
  logic [17:0] single;
  logic [17:0] double;
  logic [7:0]  negative;
  logic [17:0] partial [8];

  assign padded = {multiplier, 1'b0};
  assign single = {multiplicand[16], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic        one;
    logic        two;
    logic [17:0] multiple;

    assign one = padded[2*digit+1] ^ padded[2*digit];
    assign two = padded[2*digit+2] ^ padded[2*digit+1];
    assign negative[digit] = padded[2*digit+2] ^ NEGATE;
    assign multiple = one ? single : (double & {18{two}});
    assign partial[digit] = multiple ^ {18{negative[digit]}};
  end

  // --------------------------------------------------------------------------
  // Partial product array
  // --------------------------------------------------------------------------

  // Sign extension by a constant row ("An Efficient Modified Booth Multiplier
  // Architecture", Section 5.3). Every sign bit is inverted and the constant
  // 0x1_5556_0000 is folded into the bits above it. The increment of a
  // negated row goes into the gap two columns below the next row, and the
  // last one takes a ninth row of its own, which also carries ADDEND. Each
  // bit of that row is a constant, negative[7] or its inverse, so the
  // addition costs no gates.

  logic [32:0] rows [9];

  assign rows[0] = 33'({~partial[0][17], partial[0][17], partial[0][17], partial[0][16:0]});

  for (genvar row = 1; row < 8; row++) begin : g_row
    assign rows[row] = 33'({1'b1, ~partial[row][17], partial[row][16:0], 1'b0, negative[row-1]}) << (2*row - 2);
  end

  assign rows[8] = ADDEND + (33'(negative[7]) << 14);

  // --------------------------------------------------------------------------
  // Reduction tree
  // --------------------------------------------------------------------------

  // Only column 14 and the columns where ADDEND has bits are nine high. The
  // ninth row is merged into the lower 4:2 result by a row of full adders,
  // which reduce to half adders where the row is zero. Their sum then takes
  // the late input of the last 4:2 level, so the tree stays at about seven
  // XOR delays.

  logic [32:0] low_sum;
  logic [32:0] low_carry;
  logic [32:0] high_sum;
  logic [32:0] high_carry;
  logic [32:0] merged_sum;
  logic [31:0] merged_majority;
  logic [32:0] merged_carry;

  tgen_compress42 u_low (
    .in0       (rows[0]),
    .in1       (rows[1]),
    .in2       (rows[2]),
    .in3       (rows[3]),
    .sum_row   (low_sum),
    .carry_row (low_carry)
  );

  tgen_compress42 u_high (
    .in0       (rows[4]),
    .in1       (rows[5]),
    .in2       (rows[6]),
    .in3       (rows[7]),
    .sum_row   (high_sum),
    .carry_row (high_carry)
  );

  assign merged_sum = low_sum ^ low_carry ^ rows[8];
  assign merged_majority = (low_sum[31:0] & low_carry[31:0]) | (low_sum[31:0] & rows[8][31:0]) | (low_carry[31:0] & rows[8][31:0]);
  assign merged_carry = {merged_majority, 1'b0};

  tgen_compress42 u_final (
    .in0       (merged_carry),
    .in1       (high_sum),
    .in2       (high_carry),
    .in3       (merged_sum),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  // --------------------------------------------------------------------------
  // Final adder
  // --------------------------------------------------------------------------

  if (CARRY_SAVE == 0) begin : g_full
    tgen_final_adder u_adder (
      .augend (sum_row),
      .addend (carry_row),
      .total  (product)
    );
  end else begin : g_carry_save
    assign product = '0;
  end

endmodule

// ============================================================================
// 4:2 compressor row
// ============================================================================

// verilator lint_off DECLFILENAME

// Two full adders per column ("Booth Encoding versus 4:2 Compressors", section
// Using 4:2 compressors). The lateral carry depends on in0..in2 only, so it
// never ripples, and in3 may arrive one XOR delay after the others.

module tgen_compress42 (
  input  logic [32:0] in0,
  input  logic [32:0] in1,
  input  logic [32:0] in2,
  input  logic [32:0] in3,
  output logic [32:0] sum_row,
  output logic [32:0] carry_row
);

  logic [32:0] partial_sum;
  logic [31:0] lateral;
  logic [32:0] lateral_in;
  logic [31:0] majority;

  assign partial_sum = in0 ^ in1 ^ in2;
  assign lateral = (in0[31:0] & in1[31:0]) | (in0[31:0] & in2[31:0]) | (in1[31:0] & in2[31:0]);
  assign lateral_in = {lateral, 1'b0};
  assign sum_row = partial_sum ^ in3 ^ lateral_in;
  assign majority = (partial_sum[31:0] & in3[31:0]) | (partial_sum[31:0] & lateral_in[31:0]) | (in3[31:0] & lateral_in[31:0]);
  assign carry_row = {majority, 1'b0};

endmodule

// ============================================================================
// Final carry-propagate adder
// ============================================================================

module tgen_final_adder #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] total
);

  logic [WIDTH-2:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-2:0] group_generate;
  logic [WIDTH-2:0] group_propagate;

  assign generate_bit = augend[WIDTH-2:0] & addend[WIDTH-2:0];
  assign propagate_bit = augend ^ addend;

  // Kogge-Stone carry lookahead, whose depth grows with log2 of the width
  // ("Performance Analysis of Modified Booth Multiplier with use of Various
  // Adders", Section 3.3). The carry-select adder that paper prefers on an
  // FPGA mapped slower to standard cells. Each level is updated from the top
  // index down, so it only reads values of the level before.
  always_comb begin
    group_generate = generate_bit;
    group_propagate = propagate_bit[WIDTH-2:0];
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      for (int index = WIDTH - 2; index >= span; index--) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index-span]);
        group_propagate[index] = group_propagate[index] & group_propagate[index-span];
      end
    end
  end

  assign total = propagate_bit ^ {group_generate, 1'b0};

endmodule

// ============================================================================
// Carry-propagate adder with a late carry-in
// ============================================================================

module tgen_late_carry_adder #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] total
);

  logic [WIDTH-2:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-2:0] group_generate;
  logic [WIDTH-2:0] group_propagate;

  assign generate_bit = augend[WIDTH-2:0] & addend[WIDTH-2:0];
  assign propagate_bit = augend ^ addend;

  // The carry-in arrives late, so it enters after the prefix tree in one
  // AND-OR level a bit, the sums for both carry values being at hand when it
  // comes ("Performance Analysis of Modified Booth Multiplier with use of
  // Various Adders", Section 3.4).
  always_comb begin
    group_generate = generate_bit;
    group_propagate = propagate_bit[WIDTH-2:0];
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      for (int index = WIDTH - 2; index >= span; index--) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index-span]);
        group_propagate[index] = group_propagate[index] & group_propagate[index-span];
      end
    end
  end

  assign total = propagate_bit ^ {group_generate | (group_propagate & {(WIDTH-1){carry_in}}), carry_in};

endmodule

// verilator lint_on DECLFILENAME
