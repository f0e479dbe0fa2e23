// ============================================================================
// regs_tb.sv
// AXI4-Lite register slave unit testbench
// ============================================================================

`timescale 1ns/1ps

module regs_tb;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic clk = 1'b0;

  always #7.5 clk = ~clk;

  logic        rst_n            = 1'b0;
  logic        s_axi_awvalid    = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr     = '0;
  logic        s_axi_wvalid     = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata      = '0;
  logic [3:0]  s_axi_wstrb      = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready     = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid    = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr     = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready     = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        core_up          = 1'b1;
  logic [31:0] underrun_count   = '0;
  logic [31:0] saturation_count = '0;
  logic [63:0] enable_mask;
  logic [15:0] output_scale;
  logic        clear_underrun;
  logic        clear_saturation;

  tgen_regs u_regs (.*);

  // --------------------------------------------------------------------------
  // Trace of the outputs, one entry per clk_cfg cycle
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [63:0] mask;
    logic [15:0] scale;
    logic        clear_underrun;
    logic        clear_saturation;
  } sample_t;

  // A run with +break expects a wrong value once and must fail.
  bit break_expectation = $test$plusargs("break");

  int      cycle  = 0;
  int      errors = 0;
  int      checks = 0;
  sample_t trace [int];

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    trace[cycle] = '{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                     s_axi_rdata, s_axi_rresp, enable_mask, output_scale, clear_underrun, clear_saturation};

  task automatic check(input string name, input longint actual, input longint expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20)
        $display("cycle %0d: %s is %0h, expected %0h", cycle, name, actual, expected);
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  logic [63:0] model_mask  = '0;
  logic [15:0] model_scale = 16'h0100;

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strb);
    for (int b = 0; b < 4; b++)
      merge[8*b +: 8] = strb[b] ? data[8*b +: 8] : current[8*b +: 8];
  endfunction

  function automatic bit mapped(input logic [7:0] addr);
    return addr[7:2] <= 6'h04 && (core_up || !(addr[7:2] inside {6'h03, 6'h04}));
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] addr);
    if (!mapped(addr))
      return '0;
    case (addr[7:2])
      6'h00:   return model_mask[31:0];
      6'h01:   return model_mask[63:32];
      6'h02:   return {16'h0, model_scale};
      6'h03:   return underrun_count;
      default: return saturation_count;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    case (addr[7:2])
      6'h00:   model_mask[31:0]  = merge(model_mask[31:0], data, strb);
      6'h01:   model_mask[63:32] = merge(model_mask[63:32], data, strb);
      6'h02:   model_scale       = 16'(merge({16'h0, model_scale}, data, strb));
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Transfers with cycle checks
  // --------------------------------------------------------------------------

  // Starts a write and a read in cycle k (either may be skipped), holds each
  // valid until its handshake and checks every response against the cycle
  // numbers of the transfer timing rules. response_wait delays bready and
  // rready by that many cycles after the valid rises.
  task automatic transfer(input bit do_write, input logic [7:0] waddr, input logic [31:0] wdata,
                          input logic [3:0] wstrb, input bit do_read, input logic [7:0] raddr,
                          input int response_wait);
    int          k;
    logic [63:0] old_mask;
    logic [15:0] old_scale;
    logic [1:0]  wresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    bit          clears_underrun;
    bit          clears_saturation;

    k         = cycle;
    old_mask  = model_mask;
    old_scale = model_scale;
    wresp     = mapped(waddr) ? OKAY : SLVERR;
    rresp     = mapped(raddr) ? OKAY : SLVERR;
    rdata     = model_read(raddr);
    clears_underrun   = do_write && core_up && waddr[7:2] == 6'h03;
    clears_saturation = do_write && core_up && waddr[7:2] == 6'h04;

    s_axi_awvalid = do_write;
    s_axi_wvalid  = do_write;
    s_axi_awaddr  = waddr;
    s_axi_wdata   = wdata;
    s_axi_wstrb   = wstrb;
    s_axi_arvalid = do_read;
    s_axi_araddr  = raddr;
    s_axi_bready  = response_wait == 0;
    s_axi_rready  = response_wait == 0;
    next_cycle();
    next_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (response_wait)
      next_cycle();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    next_cycle();
    next_cycle();

    if (do_write) begin
      model_write(waddr, wdata, wstrb);
      check("awready in k", trace[k].awready, 0);
      check("awready in k+1", trace[k+1].awready, 1);
      check("awready in k+2", trace[k+2].awready, 0);
      check("wready in k+1", trace[k+1].wready, 1);
      check("wready in k+2", trace[k+2].wready, 0);
      check("bvalid in k+1", trace[k+1].bvalid, break_expectation);
      for (int c = k + 2; c <= k + 2 + response_wait; c++)
        check("bvalid until bready", trace[c].bvalid, 1);
      check("bvalid after bready", trace[k+3+response_wait].bvalid, 0);
      check("bresp", trace[k+2].bresp, wresp);
      check("mask before edge k+2", trace[k+1].mask, old_mask);
      check("mask from edge k+2", trace[k+2].mask, model_mask);
      check("scale before edge k+2", trace[k+1].scale, old_scale);
      check("scale from edge k+2", trace[k+2].scale, model_scale);
      check("underrun clear in k+1", trace[k+1].clear_underrun, 0);
      check("underrun clear in k+2", trace[k+2].clear_underrun, clears_underrun);
      check("underrun clear in k+3", trace[k+3].clear_underrun, 0);
      check("saturation clear in k+1", trace[k+1].clear_saturation, 0);
      check("saturation clear in k+2", trace[k+2].clear_saturation, clears_saturation);
      check("saturation clear in k+3", trace[k+3].clear_saturation, 0);
    end else begin
      check("no awready without a write", trace[k+1].awready, 0);
      check("no bvalid without a write", trace[k+2].bvalid, 0);
    end

    if (do_read) begin
      check("arready in k", trace[k].arready, 0);
      check("arready in k+1", trace[k+1].arready, 1);
      check("arready in k+2", trace[k+2].arready, 0);
      check("rvalid in k+1", trace[k+1].rvalid, 0);
      for (int c = k + 2; c <= k + 2 + response_wait; c++) begin
        check("rvalid until rready", trace[c].rvalid, 1);
        check("rdata held", trace[c].rdata, rdata);
      end
      check("rvalid after rready", trace[k+3+response_wait].rvalid, 0);
      check("rresp", trace[k+2].rresp, rresp);
    end else begin
      check("no arready without a read", trace[k+1].arready, 0);
      check("no rvalid without a read", trace[k+2].rvalid, 0);
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    transfer(1'b1, addr, data, strb, 1'b0, 8'h00, 0);
  endtask

  task automatic read(input logic [7:0] addr);
    transfer(1'b0, 8'h00, '0, '0, 1'b1, addr, 0);
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  int k;
  int slverr_count;

  initial begin
    repeat (3)
      next_cycle();
    check("awready in reset", s_axi_awready, 0);
    check("scale reset value", output_scale, 16'h0100);
    rst_n = 1'b1;
    next_cycle();

    // Reset values and plain accesses
    for (int a = 0; a < 5; a++)
      read(8'(4 * a));
    write(8'h00, 32'hDEAD_BEEF, 4'hF);
    write(8'h04, 32'h0123_4567, 4'hF);
    write(8'h08, 32'hFFFF_0280, 4'hF);
    for (int a = 0; a < 5; a++)
      read(8'(4 * a));
    check("scale keeps bits 15:0 only", output_scale, 16'h0280);

    // Byte strobes
    for (int s = 0; s < 16; s++) begin
      write(8'h00, $urandom, 4'(s));
      write(8'h05, $urandom, 4'(s));
      write(8'h0A, $urandom, 4'(s));
    end
    read(8'h01);
    read(8'h06);
    read(8'h0B);

    // Unmapped offsets respond SLVERR, read zero and change nothing
    for (int a = 5; a < 64; a++) begin
      write(8'(4 * a + a % 4), 32'hFFFF_FFFF, 4'hF);
      read(8'(4 * a));
    end

    // Counters: a write clears whatever its data and strobes
    underrun_count   = 32'h0000_1234;
    saturation_count = 32'hFFFF_FFFF;
    read(8'h0C);
    read(8'h10);
    write(8'h0C, 32'h0, 4'h0);
    write(8'h10, 32'h5555_5555, 4'h3);

    // Core not up: counters respond SLVERR, read zero and are not cleared
    core_up = 1'b0;
    read(8'h0C);
    read(8'h10);
    write(8'h0C, 32'h0, 4'hF);
    write(8'h10, 32'h0, 4'hF);
    write(8'h00, 32'h0F0F_0F0F, 4'hF);
    read(8'h00);
    core_up = 1'b1;

    // Read and write of one register accepted in the same cycle
    transfer(1'b1, 8'h04, 32'hCAFE_F00D, 4'hF, 1'b1, 8'h04, 0);
    read(8'h04);
    transfer(1'b1, 8'h08, 32'h0000_8000, 4'hF, 1'b1, 8'h08, 0);

    // Responses held until bready and rready
    transfer(1'b1, 8'h00, 32'h1111_2222, 4'hF, 1'b1, 8'h00, 3);
    transfer(1'b1, 8'h14, 32'h1111_2222, 4'hF, 1'b1, 8'h18, 5);

    // A write presented while bvalid is high waits for it to fall
    s_axi_bready  = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_awaddr  = 8'h00;
    s_axi_wdata   = 32'h0000_0001;
    s_axi_wstrb   = 4'hF;
    next_cycle();
    next_cycle();
    s_axi_awaddr = 8'h04;
    s_axi_wdata  = 32'h0000_0002;
    k = cycle;
    repeat (4)
      next_cycle();
    for (int c = k; c < k + 4; c++)
      check("no second write while bvalid is high", trace[c].awready, 0);
    s_axi_bready = 1'b1;
    next_cycle();
    check("bvalid falls after bready", trace[cycle-1].bvalid, 1);
    next_cycle();
    next_cycle();
    check("second write accepted once bvalid fell", trace[cycle-1].awready, 1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    repeat (3)
      next_cycle();
    model_write(8'h00, 32'h0000_0001, 4'hF);
    model_write(8'h04, 32'h0000_0002, 4'hF);
    read(8'h00);
    read(8'h04);

    // Random transfers
    slverr_count = 0;
    for (int i = 0; i < 3000; i++) begin
      logic [7:0] waddr;
      logic [7:0] raddr;

      waddr            = $urandom_range(0, 3) == 0 ? 8'($urandom) : 8'($urandom_range(0, 19));
      raddr            = $urandom_range(0, 3) == 0 ? 8'($urandom) : 8'($urandom_range(0, 19));
      core_up          = $urandom_range(0, 7) != 0;
      underrun_count   = $urandom;
      saturation_count = $urandom;
      if (!mapped(waddr))
        slverr_count++;
      transfer($urandom_range(0, 2) != 0, waddr, $urandom, 4'($urandom), $urandom_range(0, 2) != 0, raddr,
               $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0);
      repeat ($urandom_range(0, 2))
        next_cycle();
    end
    check("random transfers include errors", slverr_count > 100, 1);

    // Configuration reset mid-transfer returns the registers to reset values
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_awaddr  = 8'h08;
    s_axi_wdata   = 32'h0000_0333;
    rst_n         = 1'b0;
    next_cycle();
    check("awready low in reset", s_axi_awready, 0);
    next_cycle();
    check("mask reset", enable_mask, 0);
    check("scale reset", output_scale, 16'h0100);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    rst_n         = 1'b1;
    model_mask    = '0;
    model_scale   = 16'h0100;
    next_cycle();
    read(8'h08);

    $display("regs_tb: %0d checks, %0d errors", checks, errors);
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
