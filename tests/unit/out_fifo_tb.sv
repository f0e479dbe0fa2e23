// ============================================================================
// out_fifo_tb.sv
// Output FIFO unit testbench
// ============================================================================

`timescale 1ns/1ps

module out_fifo_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n      = 1'b0;
  logic        push_valid = 1'b0;
  logic [15:0] push_i     = '0;
  logic [15:0] push_q     = '0;
  logic        dac_ready  = 1'b1;
  logic        dac_valid;
  logic [15:0] dac_i;
  logic [15:0] dac_q;

  tgen_out_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_i     (push_i),
    .push_q     (push_q),
    .dac_ready  (dac_ready),
    .dac_valid  (dac_valid),
    .dac_i      (dac_i),
    .dac_q      (dac_q)
  );

  // A run with +break expects a wrong value once and must fail.
  bit break_expectation = $test$plusargs("break");

  int        errors   = 0;
  int        checks   = 0;
  int        pushed   = 0;
  int        popped   = 0;
  int        deepest  = 0;
  bit        stall_q  = 1'b0;
  int        position = -1;
  bit [31:0] model [$];

  task automatic check(input string name, input longint actual, input longint expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20)
        $display("%0d ns: %s is %0h, expected %0h", $time, name, actual, expected);
    end
  endtask

  // Inputs change just after the rising edge, and outputs are compared at the
  // falling edge.
  always @(negedge clk) begin
    check("dac_valid", dac_valid, rst_n && model.size() > 0);
    if (dac_valid)
      check("dac sample", {dac_i, dac_q}, model[0]);
    if (!rst_n) begin
      model.delete();
    end else begin
      if (dac_valid && dac_ready) begin
        void'(model.pop_front());
        popped++;
      end
      if (push_valid) begin
        model.push_back({push_i, push_q});
        pushed++;
      end
    end
    if (model.size() > deepest)
      deepest = model.size();
    stall_q = !dac_ready;
  end

  // Bursts of 128 pushes, one in each advancing cycle, as the output phase
  // makes them, then a gap.
  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int i = 0; i < 60000; i++) begin
      if (position < 0 && $urandom_range(0, 299) == 0)
        position = 0;
      push_valid = position >= 0 && !stall_q;
      push_i     = $urandom;
      push_q     = $urandom;
      if (push_valid)
        position = position == 127 ? -1 : position + 1;
      case (i / 20000)
        0:       dac_ready = $urandom_range(0, 99) >= 30;
        1:       dac_ready = $urandom_range(0, 99) >= 80;
        default: dac_ready = i % 7 != 0;
      endcase
      @(posedge clk);
      #1;
    end
    $display("out_fifo_tb: %0d pushed, %0d popped, %0d entries at most", pushed, popped, deepest);
    check("FIFO holds two entries at most", deepest <= 2 - break_expectation, 1);
    check("traffic reaches two entries", deepest == 2 && pushed > 10000, 1);

    // Pushes regardless of the stall, to fill all eight entries
    for (int i = 0; i < 20000; i++) begin
      push_valid = model.size() < 8 && $urandom_range(0, 99) < (i % 2000 < 1000 ? 70 : 30);
      push_i     = $urandom;
      push_q     = $urandom;
      dac_ready  = $urandom_range(0, 99) < 50;
      @(posedge clk);
      #1;
    end
    push_valid = 1'b0;
    dac_ready  = 1'b1;
    repeat (10)
      @(posedge clk);
    $display("out_fifo_tb: %0d pushed, %0d popped, %0d entries at most", pushed, popped, deepest);
    check("traffic fills the FIFO", deepest, 8);
    $display("out_fifo_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
