// ==============================================================================
// scan_shift_tb.sv
// Shift-mode flush of every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 8192;

  // ----------------------------------------------------------------------------
  // Design in shift mode
  // ----------------------------------------------------------------------------

  // Both clock pins take the same 25 MHz waveform, so their rising edges coincide.
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #20 clock = ~clock;

  tgen dut (
    .clk_core      (clock),
    .clk_cfg       (clock),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tone_valid    (1'b0),
    .tone_ready    (),
    .tone_index    (6'd0),
    .tone_field    (2'd0),
    .tone_value    (32'd0),
    .frame_trigger (1'b0),
    .dac_valid     (),
    .dac_ready     (1'b0),
    .dac_i         (),
    .dac_q         (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // ----------------------------------------------------------------------------
  // Pattern and response
  // ----------------------------------------------------------------------------

  int          length [CHAINS];
  logic        invert [CHAINS];
  logic [31:0] state  [CHAINS];
  logic        sent   [CHAINS][MAX_CYCLES];
  logic        seen   [CHAINS][MAX_CYCLES];
  int          cycles;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // A delay that reproduces the whole response, or -1 if there is none
  function automatic int matching_delay(int chain);
    for (int delay = 0; delay < cycles - 64; delay++) begin
      int errors;
      errors = 0;
      for (int cycle = delay; cycle < cycles && errors == 0; cycle++)
        if ((seen[chain][cycle] ^ invert[chain]) !== sent[chain][cycle - delay])
          errors++;
      if (errors == 0)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failed;

    longest = 0;
    failed  = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int    flag;
      flag = 0;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("FAIL no +length%0d given", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      void'($value$plusargs(name, flag));
      invert[chain] = flag != 0;
      state[chain]  = 32'h9e3779b9 * (chain + 1);
      if (length[chain] > longest)
        longest = length[chain];
    end

    // The pattern runs three times the longest chain, so every chain returns
    // at least twice its own length of bits.
    cycles = 3 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flip-flops exceed the bench", longest);
      $finish;
    end

    // Drive and sample on the falling edge, away from the shared rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle]  = scan_out[chain];
        state[chain]        = xorshift(state[chain]);
        sent[chain][cycle]  = state[chain][0];
        scan_in[chain]      = sent[chain][cycle];
      end
    end

    // --------------------------------------------------------------------------
    // Comparison
    // --------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int delay;
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        if ((seen[chain][cycle] ^ invert[chain]) !== sent[chain][cycle - length[chain]])
          errors++;
      if (errors == 0) begin
        $display("chain %0d: %0d flip-flops, %0d bits returned intact", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        delay = matching_delay(chain);
        failed++;
        if (delay >= 0)
          $display("chain %0d: FAIL %0d of %0d bits wrong, output matches a length of %0d, expected %0d",
                   chain, errors, cycles - length[chain], delay, length[chain]);
        else
          $display("chain %0d: FAIL %0d of %0d bits wrong, output matches no length",
                   chain, errors, cycles - length[chain]);
      end
    end

    $display("%0d shift cycles at 40 ns, %0d of %0d chains failed", cycles, failed, CHAINS);
    if (failed == 0)
      $display("PASS");
    $finish;
  end

endmodule
