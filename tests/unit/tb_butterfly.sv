// ============================================================================
// tb_butterfly.sv
// Four- and three-multiply lanes side by side
// ============================================================================

module tb_butterfly (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [10:0]         in_tag,
  input  logic signed [15:0]  a_re,
  input  logic signed [15:0]  a_im,
  input  logic signed [15:0]  b_re,
  input  logic signed [15:0]  b_im,
  input  logic signed [15:0]  w_re,
  input  logic signed [15:0]  w_im,
  input  logic                quarter,
  output logic                four_valid,
  output logic [7:0]          four_tag,
  output logic signed [15:0]  four_y0_re,
  output logic signed [15:0]  four_y0_im,
  output logic signed [15:0]  four_y1_re,
  output logic signed [15:0]  four_y1_im,
  output logic                four_saturated,
  output logic                three_valid,
  output logic [10:0]         three_tag,
  output logic signed [15:0]  three_y0_re,
  output logic signed [15:0]  three_y0_im,
  output logic signed [15:0]  three_y1_re,
  output logic signed [15:0]  three_y1_im,
  output logic                three_saturated
);

  // Twiddle as the IFFT unit turns it ahead of the lanes
  logic signed [15:0] turned_re;
  logic signed [15:0] turned_im;

  assign turned_re = quarter ? -w_im : w_re;
  assign turned_im = quarter ? w_re : w_im;

  // The two lanes also differ in tag width
  tgen_butterfly #(.MULTS(4), .TAG_WIDTH(8)) u_four (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_tag    (in_tag[7:0]),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .w_re      (turned_re),
    .w_im      (turned_im),
    .out_valid (four_valid),
    .out_tag   (four_tag),
    .y0_re     (four_y0_re),
    .y0_im     (four_y0_im),
    .y1_re     (four_y1_re),
    .y1_im     (four_y1_im),
    .saturated (four_saturated)
  );

  tgen_butterfly #(.MULTS(3), .TAG_WIDTH(11)) u_three (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .w_re      (turned_re),
    .w_im      (turned_im),
    .out_valid (three_valid),
    .out_tag   (three_tag),
    .y0_re     (three_y0_re),
    .y0_im     (three_y0_im),
    .y1_re     (three_y1_re),
    .y1_im     (three_y1_im),
    .saturated (three_saturated)
  );

endmodule
