// ============================================================================
// tgen_bin_placer.sv
// Coefficient placement by read-modify-write of IFFT words
// ============================================================================

module tgen_bin_placer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        coef_valid,
  input  logic [7:0]  coef_bin,
  input  logic [15:0] coef_re,
  input  logic [15:0] coef_im,

  output logic        place_rd_en,
  output logic        place_rd_bank,
  output logic [5:0]  place_rd_addr,
  input  logic [63:0] place_rdata,
  output logic        place_wr_en,
  output logic        place_wr_bank,
  output logic [5:0]  place_wr_addr,
  output logic [63:0] place_wdata,

  output logic        sat_place
);

  // --------------------------------------------------------------------------
  // Word of a bin
  // --------------------------------------------------------------------------

  logic       bin_bank;
  logic [5:0] bin_addr;

  assign bin_bank = ^coef_bin[6:0];

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_addr
    assign bin_addr[bit_index] = coef_bin[6-bit_index];
  end

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  logic request_valid;
  logic wait_valid;
  logic add_valid;
  logic write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      wait_valid    <= 1'b0;
      add_valid     <= 1'b0;
      write_valid   <= 1'b0;
    end else if (advance) begin
      request_valid <= coef_valid;
      wait_valid    <= request_valid;
      add_valid     <= wait_valid;
      write_valid   <= add_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read request
  // --------------------------------------------------------------------------

  logic        clk_request;
  logic        request_bank;
  logic [5:0]  request_addr;
  logic        request_element;
  logic [31:0] request_coef;

  tgen_clock_gate u_cg_request (
    .clk       (clk),
    .enable    (advance & coef_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_request)
  );

  always_ff @(posedge clk_request) begin
    request_bank    <= bin_bank;
    request_addr    <= bin_addr;
    request_element <= coef_bin[7];
    request_coef    <= {coef_im, coef_re};
  end

  assign place_rd_en   = request_valid;
  assign place_rd_bank = request_bank;
  assign place_rd_addr = request_addr;

  // --------------------------------------------------------------------------
  // Wait for read data
  // --------------------------------------------------------------------------

  logic        clk_wait;
  logic        wait_bank;
  logic [5:0]  wait_addr;
  logic        wait_element;
  logic [31:0] wait_coef;

  tgen_clock_gate u_cg_wait (
    .clk       (clk),
    .enable    (advance & request_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_wait)
  );

  always_ff @(posedge clk_wait) begin
    wait_bank    <= request_bank;
    wait_addr    <= request_addr;
    wait_element <= request_element;
    wait_coef    <= request_coef;
  end

  // --------------------------------------------------------------------------
  // Merge with the write in flight
  // --------------------------------------------------------------------------

  // A word written in the cycle after this tone's read reaches the memory
  // too late for that read, so the pending write data replaces the read data.
  // An earlier write has landed and needs no merge.

  logic        clk_add;
  logic        add_forward;
  logic        add_bank;
  logic [5:0]  add_addr;
  logic        add_element;
  logic [31:0] add_coef;
  logic        write_bank;
  logic [5:0]  write_addr;
  logic [63:0] write_data;

  tgen_clock_gate u_cg_add (
    .clk       (clk),
    .enable    (advance & wait_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_add)
  );

  always_ff @(posedge clk_add) begin
    add_forward <= write_valid & ({wait_bank, wait_addr} == {write_bank, write_addr});
    add_bank    <= wait_bank;
    add_addr    <= wait_addr;
    add_element <= wait_element;
    add_coef    <= wait_coef;
  end

  // --------------------------------------------------------------------------
  // Saturating add into one element
  // --------------------------------------------------------------------------

  logic [63:0] base_word;
  logic [31:0] base_element;
  logic [16:0] sum_re;
  logic [16:0] sum_im;
  logic [15:0] sat_re;
  logic [15:0] sat_im;
  logic        overflow_re;
  logic        overflow_im;
  logic [63:0] merged_word;

  assign base_word = add_forward ? write_data : place_rdata;
  assign base_element = add_element ? base_word[63:32] : base_word[31:0];

  assign sum_re = {base_element[15], base_element[15:0]} + {add_coef[15], add_coef[15:0]};
  assign sum_im = {base_element[31], base_element[31:16]} + {add_coef[31], add_coef[31:16]};

  assign overflow_re = sum_re[16] ^ sum_re[15];
  assign overflow_im = sum_im[16] ^ sum_im[15];

  assign sat_re = overflow_re ? {sum_re[16], {15{~sum_re[16]}}} : sum_re[15:0];
  assign sat_im = overflow_im ? {sum_im[16], {15{~sum_im[16]}}} : sum_im[15:0];

  assign merged_word = add_element ? {sat_im, sat_re, base_word[31:0]} : {base_word[63:32], sat_im, sat_re};

  // --------------------------------------------------------------------------
  // Write request
  // --------------------------------------------------------------------------

  logic clk_write;

  tgen_clock_gate u_cg_write (
    .clk       (clk),
    .enable    (advance & add_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_bank <= add_bank;
    write_addr <= add_addr;
    write_data <= merged_word;
  end

  assign place_wr_en   = write_valid;
  assign place_wr_bank = write_bank;
  assign place_wr_addr = write_addr;
  assign place_wdata   = write_data;

  // --------------------------------------------------------------------------
  // Saturation event
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_place <= 1'b0;
    end else begin
      sat_place <= advance & add_valid & (overflow_re | overflow_im);
    end
  end

endmodule
