// ============================================================================
// reset_sync_tb.sv
// Reset synchronizer unit testbench
// ============================================================================

`timescale 1ns/1ps

module reset_sync_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;

  tgen_reset_sync u_sync (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // A run with +break expects a wrong value once and must fail.
  bit break_expectation = $test$plusargs("break");

  int cycle      = 0;
  int test_until = -1;
  int errors     = 0;
  int checks = 0;
  bit pin_at [int];

  task automatic check(input string name, input longint actual, input longint expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20)
        $display("cycle %0d: %s is %0d, expected %0d", cycle, name, actual, expected);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // The pin changes just after the rising edge, and the output is compared
  // at the falling edge.
  always @(negedge clk) begin
    pin_at[cycle] = rst_pin_n;
    if (test_mode)
      check("rst_n in test mode", rst_n, rst_pin_n);
    else if (cycle >= 2 && cycle > test_until + 2)
      check("rst_n two edges after the pin", rst_n, pin_at[cycle-2+break_expectation]);
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (4)
      next_cycle();

    // Release: in reset for the last time in d + 1, running from d + 2
    rst_pin_n = 1'b1;
    next_cycle();
    check("in reset in d + 1", rst_n, 0);
    next_cycle();
    check("running in d + 2", rst_n, 1);
    repeat (3)
      next_cycle();

    // Assertion: in reset from a + 2
    rst_pin_n = 1'b0;
    next_cycle();
    check("running in a + 1", rst_n, 1);
    next_cycle();
    check("in reset in a + 2", rst_n, 0);
    rst_pin_n = 1'b1;
    repeat (3)
      next_cycle();

    // Random pin with short pulses
    for (int i = 0; i < 2000; i++) begin
      rst_pin_n = $urandom_range(0, 3) != 0;
      next_cycle();
    end

    // Test mode bypass
    test_mode = 1'b1;
    for (int i = 0; i < 200; i++) begin
      rst_pin_n = $urandom_range(0, 1);
      #2;
      check("bypass follows the pin at once", rst_n, rst_pin_n);
      next_cycle();
    end
    test_mode  = 1'b0;
    test_until = cycle;
    repeat (10)
      next_cycle();

    $display("reset_sync_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "watchdog");
  end

endmodule
