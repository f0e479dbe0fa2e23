// ============================================================================
// update_queue_tb.sv
// Tone update queue unit testbench
// ============================================================================

`timescale 1ns/1ps

module update_queue_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n      = 1'b0;
  logic        up         = 1'b0;
  logic        hold       = 1'b0;
  logic        drain      = 1'b0;
  logic        tone_valid = 1'b0;
  logic [5:0]  tone_index = '0;
  logic [1:0]  tone_field = '0;
  logic [31:0] tone_value = '0;
  logic        tone_ready;
  logic        empty;
  logic [5:0]  head_index;
  logic [1:0]  head_field;
  logic [31:0] head_value;

  tgen_update_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .up         (up),
    .hold       (hold),
    .drain      (drain),
    .tone_valid (tone_valid),
    .tone_index (tone_index),
    .tone_field (tone_field),
    .tone_value (tone_value),
    .tone_ready (tone_ready),
    .empty      (empty),
    .head_index (head_index),
    .head_field (head_field),
    .head_value (head_value)
  );

  // A run with +break expects a wrong value once and must fail.
  bit break_expectation = $test$plusargs("break");

  int        errors = 0;
  int        checks = 0;
  int        pushes = 0;
  int        pops   = 0;
  int        full   = 0;
  bit [39:0] model [$];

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
    check("tone_ready", tone_ready, rst_n && up && model.size() < 4 - break_expectation && !hold);
    check("empty", empty, model.size() == 0);
    if (model.size() > 0)
      check("head", {head_index, head_field, head_value}, model[0]);
    if (!rst_n) begin
      model.delete();
    end else begin
      if (drain) begin
        void'(model.pop_front());
        pops++;
      end
      if (tone_valid && tone_ready) begin
        model.push_back({tone_index, tone_field, tone_value});
        pushes++;
      end
    end
    if (model.size() == 4)
      full++;
  end

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int i = 0; i < 40000; i++) begin
      up         = $urandom_range(0, 19) != 0;
      hold       = $urandom_range(0, 9) == 0;
      tone_valid = $urandom_range(0, 9) < (i % 4000 < 2000 ? 8 : 3);
      tone_index = 6'($urandom);
      tone_field = 2'($urandom);
      tone_value = $urandom;
      drain      = !empty && $urandom_range(0, 9) < (i % 4000 < 2000 ? 3 : 8);
      if (i % 10000 == 5000)
        rst_n = 1'b0;
      else
        rst_n = 1'b1;
      @(posedge clk);
      #1;
    end
    $display("update_queue_tb: %0d pushes, %0d pops, %0d cycles full", pushes, pops, full);
    check("traffic reaches a full queue", pushes > 10000 && full > 1000, 1);
    $display("update_queue_tb: %0d checks, %0d errors", checks, errors);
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
