// ==============================================================================
// xcheck_tb.sv
// Unknown values on control outputs after reset
// ==============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 3.75;
  localparam real DRIVE_NS     = 1.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  CHECK_FROM   = 8;
  localparam int  LAST_CYCLE   = 1200;
  localparam int  TRIGGER_AT   = 160;
  localparam int  TIMEOUT      = 64;
  localparam int  REPORT_LIMIT = 20;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        tone_valid = 1'b0;
  logic        tone_ready;
  logic [5:0]  tone_index = '0;
  logic [1:0]  tone_field = '0;
  logic [31:0] tone_value = '0;
  logic        frame_trigger = 1'b0;
  logic        dac_valid;
  logic        dac_ready = 1'b1;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  tgen dut (.*);

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // clk_cfg rises with every even clk_core edge, as in func.
  int cycle = 0;

  initial
    forever begin
      #(CORE_HALF_NS);
      clk_core = 1'b1;
      clk_cfg  = cycle % 2 == 0;
      #(CORE_HALF_NS);
      clk_core = 1'b0;
      cycle++;
    end

  // ----------------------------------------------------------------------------
  // Unknown-value check
  // ----------------------------------------------------------------------------

  // Outputs are sampled at each clk_core edge, before the edge updates them.
  localparam int OUTPUTS = 8;

  string names [OUTPUTS] = '{"tone_ready", "dac_valid", "s_axi_awready", "s_axi_wready",
                             "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "scan_out"};
  int    count [OUTPUTS];
  int    first [OUTPUTS];
  int    last  [OUTPUTS];
  int    checked  = 0;
  int    unknowns = 0;

  task automatic check(input int index, input logic [7:0] value, input int width);
    if ($isunknown(value)) begin
      unknowns++;
      if (count[index] == 0)
        first[index] = cycle;
      last[index] = cycle;
      count[index]++;
      if (unknowns <= REPORT_LIMIT)
        if (width == 1)
          $display("X at cycle %0d: %s = %b", cycle, names[index], value[0]);
        else
          $display("X at cycle %0d: %s = %b", cycle, names[index], value);
    end
  endtask

  always @(posedge clk_core)
    if (cycle >= CHECK_FROM && cycle <= LAST_CYCLE) begin
      checked++;
      check(0, tone_ready, 1);
      check(1, dac_valid, 1);
      check(2, s_axi_awready, 1);
      check(3, s_axi_wready, 1);
      check(4, s_axi_bvalid, 1);
      check(5, s_axi_arready, 1);
      check(6, s_axi_rvalid, 1);
      check(7, scan_out, 8);
    end

  // ----------------------------------------------------------------------------
  // Activity
  // ----------------------------------------------------------------------------

  int          writes   = 0;
  int          reads    = 0;
  int          updates  = 0;
  int          samples  = 0;
  int          timeouts = 0;
  int          ready_at = -1;
  int          dac_at   = -1;
  logic [31:0] checksum = '0;

  // The checksum of the DAC stream lets the netlist run be compared with the RTL run.
  always @(posedge clk_core)
    if (cycle > RESET_CYCLES) begin
      if (tone_ready === 1'b1 && ready_at < 0)
        ready_at = cycle;
      if (tone_valid === 1'b1 && tone_ready === 1'b1)
        updates++;
      if (dac_valid === 1'b1) begin
        if (dac_at < 0)
          dac_at = cycle;
        samples++;
        checksum = {checksum[30:0], checksum[31]} ^ {dac_i, dac_q};
      end
    end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (s_axi_awready !== 1'b1 && wait_cycles < TIMEOUT);
    #(DRIVE_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (s_axi_bvalid !== 1'b1 && wait_cycles < TIMEOUT);
    #(DRIVE_NS);
    s_axi_bready = 1'b1;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    s_axi_bready = 1'b0;
    if (wait_cycles < TIMEOUT)
      writes++;
    else
      timeouts++;
  endtask

  task automatic axi_read(input logic [7:0] address);
    int wait_cycles = 0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < TIMEOUT);
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (s_axi_rvalid !== 1'b1 && wait_cycles < TIMEOUT);
    #(DRIVE_NS);
    s_axi_rready = 1'b1;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    s_axi_rready = 1'b0;
    if (wait_cycles < TIMEOUT)
      reads++;
    else
      timeouts++;
  endtask

  task automatic tone_update(input logic [5:0] index, input logic [1:0] field, input logic [31:0] value);
    int wait_cycles = 0;
    tone_valid = 1'b1;
    tone_index = index;
    tone_field = field;
    tone_value = value;
    do begin
      @(posedge clk_core);
      wait_cycles++;
    end while (tone_ready !== 1'b1 && wait_cycles < TIMEOUT);
    #(DRIVE_NS);
    tone_valid = 1'b0;
    if (wait_cycles >= TIMEOUT)
      timeouts++;
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Both reset pins are released together. The first access reads a counter
  // while the core still clears its memories.
  initial begin
    wait (cycle == RESET_CYCLES);
    #(CORE_HALF_NS + DRIVE_NS);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;

    @(posedge clk_cfg);
    #(DRIVE_NS);
    axi_read(8'h0c);
    axi_write(8'h00, 32'h0000_0003);
    axi_write(8'h08, 32'h0000_0100);
    axi_read(8'h00);
  end

  initial begin
    wait (cycle == RESET_CYCLES + 70);
    #(CORE_HALF_NS + DRIVE_NS);
    tone_update(6'd0, 2'd1, 32'h0400_0000);
    tone_update(6'd0, 2'd2, 32'h0000_2000);
    tone_update(6'd1, 2'd1, 32'h0c00_0000);
    tone_update(6'd1, 2'd2, 32'h0000_1000);

    wait (cycle == TRIGGER_AT);
    #(CORE_HALF_NS + DRIVE_NS);
    frame_trigger = 1'b1;
    @(posedge clk_core);
    #(DRIVE_NS);
    frame_trigger = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  initial begin
    wait (cycle == LAST_CYCLE + 1);
    for (int index = 0; index < OUTPUTS; index++)
      if (count[index] > 0)
        $display("%s unknown in %0d cycles, from cycle %0d to %0d", names[index], count[index],
                 first[index], last[index]);
    $display("%0d cycles checked, %0d unknown values", checked, unknowns);
    $display("%0d writes, %0d reads, %0d tone updates, %0d DAC samples, %0d time-outs",
             writes, reads, updates, samples, timeouts);
    $display("tone_ready first high in cycle %0d, dac_valid in cycle %0d", ready_at, dac_at);
    $display("DAC checksum %h", checksum);
    if (unknowns == 0 && writes == 2 && reads == 2 && updates == 4 && samples > 0 && timeouts == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
