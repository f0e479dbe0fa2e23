// ============================================================================
// tgen_tb.sv
// Self-checking case player for the tgen macro
// ============================================================================

`timescale 1ns / 1ps

module tgen_tb;

  // ==========================================================================
  // Limits and codes
  // ==========================================================================

  localparam int STIM_DEPTH    = 65536;
  localparam int DAC_DEPTH     = 32768;
  localparam int TONE_DEPTH    = 8192;
  localparam int AXI_DEPTH     = 4096;
  localparam int REPORT_LIMIT  = 5;
  localparam int FRAME_LIMIT   = 680;
  localparam int BURST_LENGTH  = 128;
  localparam int BUFFER_SIZE   = 160;
  localparam int DRAIN_STEP    = 72;
  localparam int DRAIN_PERIOD  = 400;
  localparam int CLEAR_CYCLES  = 64;
  localparam int CHECK_START   = 8;
  localparam int CASE_GAP      = 8;
  localparam real DRIVE_NS     = 0.001;

  localparam logic [3:0] KIND_END     = 4'd0;
  localparam logic [3:0] KIND_TONE    = 4'd1;
  localparam logic [3:0] KIND_TRIGGER = 4'd2;
  localparam logic [3:0] KIND_READY   = 4'd3;
  localparam logic [3:0] KIND_RSTCORE = 4'd4;
  localparam logic [3:0] KIND_RSTCFG  = 4'd5;
  localparam logic [3:0] KIND_AXIWR   = 4'd6;
  localparam logic [3:0] KIND_AXIRD   = 4'd7;
  localparam logic [3:0] KIND_RESP    = 4'd8;

  localparam logic [31:0] NO_RESPONSE = 32'hffff_ffff;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;

  logic        tone_valid;
  logic        tone_ready;
  logic [5:0]  tone_index;
  logic [1:0]  tone_field;
  logic [31:0] tone_value;
  logic        frame_trigger;

  logic        dac_valid;
  logic        dac_ready;
  logic [15:0] dac_i;
  logic [15:0] dac_q;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tgen dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_index    (tone_index),
    .tone_field    (tone_field),
    .tone_value    (tone_value),
    .frame_trigger (frame_trigger),
    .dac_valid     (dac_valid),
    .dac_ready     (dac_ready),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string       test_name;
  string       case_name;
  string       case_dir;
  real         period_ns;
  real         half_ns;

  logic [95:0] scratch   [0:STIM_DEPTH-1];
  logic [31:0] counts    [0:4];
  logic [95:0] stim      [0:STIM_DEPTH-1];
  logic [31:0] dac_exp   [0:DAC_DEPTH-1];
  logic [31:0] tone_exp  [0:TONE_DEPTH-1];
  logic [71:0] axi_exp   [0:AXI_DEPTH-1];

  int          stim_count;
  int          dac_count;
  int          tone_count;
  int          axi_count;
  logic [31:0] flags;
  int          end_cycle;
  bit          load_ok;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          cycle;
  int          errors;
  bit          finished;
  bit          end_reached;
  bit          setup_done;
  bit          case_printed;
  int          case_errors;
  logic [31:0] junk;

  int          stim_next;

  logic [39:0] tone_queue [0:TONE_DEPTH-1];
  int          tone_tail;
  int          tone_head;

  bit          axi_write    [0:AXI_DEPTH-1];
  bit          axi_overlap  [0:AXI_DEPTH-1];
  logic [3:0]  axi_aw_delay [0:AXI_DEPTH-1];
  logic [3:0]  axi_w_delay  [0:AXI_DEPTH-1];
  logic [7:0]  axi_addr     [0:AXI_DEPTH-1];
  logic [3:0]  axi_strb     [0:AXI_DEPTH-1];
  logic [31:0] axi_data     [0:AXI_DEPTH-1];
  bit          axi_done     [0:AXI_DEPTH-1];
  bit          axi_accepted [0:AXI_DEPTH-1];
  int          axi_tail;
  int          axi_head;
  int          axi_accepted_head;
  int          axi_finished;
  logic [4:0]  axi_even;
  logic [35:0] axi_even_data;
  bit          bready_level;
  bit          rready_level;

  // Request being presented
  bit          wr_busy;
  int          wr_number;
  int          wr_next;
  int          wr_start;
  bit          aw_done;
  bit          w_done;

  bit          rd_busy;
  int          rd_number;
  int          rd_next;
  bit          ar_done;

  // Accepted transfer waiting for its response to be taken
  bit          b_busy;
  int          b_number;
  bit          b_seen;
  bit          b_held;
  logic [1:0]  b_held_resp;

  bit          r_busy;
  int          r_number;
  bit          r_seen;
  bit          r_held;
  logic [33:0] r_held_data;

  // Response tallies
  int          writes_accepted;
  int          reads_accepted;
  int          b_taken;
  int          r_taken;
  int          responses_lost;
  int          responses_withdrawn;
  int          responses_waited;
  int          writes_held_back;
  int          reads_held_back;

  int          dac_seen;
  bit          dac_held;
  logic [31:0] dac_last;

  bit          core_pin_d1;
  bit          core_pin_d2;
  bit          cfg_pin_d1;
  bit          cfg_pin_d2;
  int          core_run;
  realtime     case_start_ns;

  int          burst_fill;
  int          burst_start;
  bit          burst_stalled;
  int          frame_cycles;

  int          buffer_level;
  int          buffer_received;
  int          drain_phase;
  bit          draining;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic print_case();
    if (case_printed || case_name == "")
      return;
    case_printed = 1'b1;
    $display("tgen_tb: test %s, case %s, %0d cycles, DAC %0d/%0d, tone %0d/%0d, AXI %0d/%0d, mismatches %0d",
             test_name, case_name, cycle, dac_seen, dac_count, tone_head, tone_count, axi_finished,
             axi_count, errors - case_errors);
    $display("tgen_tb: case %s, AXI writes %0d accepted %0d taken, reads %0d accepted %0d taken, %0d lost, %0d withdrawn, %0d waited, requests held back %0d/%0d",
             case_name, writes_accepted, b_taken, reads_accepted, r_taken, responses_lost,
             responses_withdrawn, responses_waited, writes_held_back, reads_held_back);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    print_case();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic report(input string text);
    if (finished)
      return;
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("tgen_tb: cycle %0d: %s", cycle, text);
    if (errors >= REPORT_LIMIT)
      finish_run();
  endtask

  // ==========================================================================
  // File loading
  // ==========================================================================

  // Each file is read twice with different fill values, so a file shorter
  // than its count in counts.hex is caught under both simulators.
  task automatic load_file(input string name, input int count);
    int          fd;
    logic [95:0] first;
    load_ok = 1'b0;
    fd = $fopen({case_dir, name}, "r");
    if (fd == 0) begin
      $display("tgen_tb: cannot open %s%s", case_dir, name);
      return;
    end
    $fclose(fd);
    if (count == 0) begin
      load_ok = 1'b1;
      return;
    end
    if (count > STIM_DEPTH) begin
      $display("tgen_tb: %s holds %0d words, more than the bench takes", name, count);
      return;
    end
    scratch[count-1] = '0;
    $readmemh({case_dir, name}, scratch, 0, count - 1);
    first = scratch[count-1];
    scratch[count-1] = '1;
    $readmemh({case_dir, name}, scratch, 0, count - 1);
    if (scratch[count-1] !== first) begin
      $display("tgen_tb: %s has fewer than %0d words", name, count);
      return;
    end
    load_ok = 1'b1;
  endtask

  task automatic load_case();
    int   tone_events;
    int   axi_events;
    int   previous;
    logic [3:0] kind;

    load_file("counts.hex", 5);
    if (!load_ok) return;
    for (int i = 0; i < 5; i++)
      counts[i] = scratch[i][31:0];
    stim_count = counts[0];
    dac_count  = counts[1];
    tone_count = counts[2];
    axi_count  = counts[3];
    flags      = counts[4];
    load_ok    = 1'b0;

    if (stim_count < 1 || stim_count > STIM_DEPTH || dac_count > DAC_DEPTH ||
        tone_count > TONE_DEPTH || axi_count > AXI_DEPTH) begin
      $display("tgen_tb: counts out of range (%0d %0d %0d %0d)",
               stim_count, dac_count, tone_count, axi_count);
      return;
    end

    load_file("stim.hex", stim_count);
    if (!load_ok) return;
    for (int i = 0; i < stim_count; i++)
      stim[i] = scratch[i];

    load_file("dac.hex", dac_count);
    if (!load_ok) return;
    for (int i = 0; i < dac_count; i++)
      dac_exp[i] = scratch[i][31:0];

    load_file("tone.hex", tone_count);
    if (!load_ok) return;
    for (int i = 0; i < tone_count; i++)
      tone_exp[i] = scratch[i][31:0];

    load_file("axi.hex", axi_count);
    if (!load_ok) return;
    for (int i = 0; i < axi_count; i++)
      axi_exp[i] = scratch[i][71:0];
    load_ok = 1'b0;

    // Stimulus consistency
    tone_events = 0;
    axi_events  = 0;
    previous    = 0;
    end_cycle   = -1;
    for (int i = 0; i < stim_count; i++) begin
      kind = stim[i][63:60];
      if ($signed(stim[i][95:64]) < previous) begin
        $display("tgen_tb: stim.hex record %0d is out of cycle order", i);
        return;
      end
      previous = stim[i][95:64];
      if (kind > KIND_RESP) begin
        $display("tgen_tb: stim.hex record %0d has unknown kind %0d", i, kind);
        return;
      end
      if ((kind == KIND_AXIWR || kind == KIND_AXIRD || kind == KIND_RESP) && stim[i][64]) begin
        $display("tgen_tb: stim.hex record %0d is an AXI record in odd cycle %0d", i, stim[i][95:64]);
        return;
      end
      if (kind == KIND_TONE)
        tone_events++;
      if (kind == KIND_AXIWR || kind == KIND_AXIRD)
        axi_events++;
      if (kind == KIND_END && end_cycle < 0)
        end_cycle = stim[i][95:64];
    end
    if (end_cycle < 0) begin
      $display("tgen_tb: stim.hex has no END record");
      return;
    end
    if (tone_events != tone_count || axi_events != axi_count) begin
      $display("tgen_tb: stim.hex has %0d tone and %0d AXI records, counts.hex says %0d and %0d",
               tone_events, axi_events, tone_count, axi_count);
      return;
    end
    load_ok = 1'b1;
  endtask

  // ==========================================================================
  // Drive, just after core edge `cycle`
  // ==========================================================================

  task automatic apply_events();
    logic [3:0]  kind;
    logic [59:0] payload;
    while (stim_next < stim_count && $signed(stim[stim_next][95:64]) <= cycle) begin
      kind    = stim[stim_next][63:60];
      payload = stim[stim_next][59:0];
      case (kind)
        KIND_END:
          end_reached = 1'b1;
        KIND_TONE: begin
          tone_queue[tone_tail] = payload[39:0];
          tone_tail++;
        end
        KIND_TRIGGER:
          frame_trigger = 1'b1;
        KIND_READY:
          if (!flags[1])
            dac_ready = payload[0];
        KIND_RSTCORE:
          rst_core_n = payload[0];
        KIND_RSTCFG:
          rst_cfg_n = payload[0];
        KIND_AXIWR, KIND_AXIRD: begin
          axi_write[axi_tail]    = (kind == KIND_AXIWR);
          axi_overlap[axi_tail]  = payload[59];
          axi_aw_delay[axi_tail] = (kind == KIND_AXIWR) ? payload[51:48] : 4'd0;
          axi_w_delay[axi_tail]  = (kind == KIND_AXIWR) ? payload[55:52] : 4'd0;
          axi_addr[axi_tail]     = (kind == KIND_AXIWR) ? payload[43:36] : payload[7:0];
          axi_strb[axi_tail]     = payload[35:32];
          axi_data[axi_tail]     = payload[31:0];
          axi_done[axi_tail]     = 1'b0;
          axi_accepted[axi_tail] = 1'b0;
          axi_tail++;
        end
        KIND_RESP: begin
          bready_level = payload[0];
          rready_level = payload[1];
        end
        default: ;
      endcase
      stim_next++;
    end
  endtask

  task automatic drive_tone();
    if (tone_head < tone_tail) begin
      tone_valid = 1'b1;
      {tone_index, tone_field, tone_value} = tone_queue[tone_head];
    end else begin
      tone_valid = 1'b0;
      {tone_index, tone_field} = junk[7:0];
      tone_value = {junk[15:0], junk[31:16]};
    end
  endtask

  // The master follows the pins, not the slave: an accepted transaction whose
  // response is not taken when the slave enters a configuration reset is
  // abandoned. Its axi.hex entry must carry NO_RESPONSE as the cycle if no
  // response was shown, or the withdrawn bit if one was. A valid not yet
  // accepted is held through the reset.
  task automatic abandon(input int number, input bit shown);
    if (shown) begin
      responses_withdrawn++;
      if (!axi_exp[number][37])
        report($sformatf("AXI transaction %0d: response shown in cycle %0d and withdrawn by configuration reset before its ready",
                         number, axi_exp[number][71:40]));
    end else begin
      responses_lost++;
      if (axi_exp[number][71:40] != NO_RESPONSE)
        report($sformatf("AXI transaction %0d: response expected in cycle %0d, lost in configuration reset",
                         number, axi_exp[number][71:40]));
    end
    axi_done[number] = 1'b1;
    axi_finished++;
  endtask

  // Next transaction of one channel, or axi_tail if none has arrived
  function automatic int next_of(input bit write, input int from);
    int number;
    number = from;
    while (number < axi_tail && axi_write[number] != write)
      number++;
    return number;
  endfunction

  task automatic drive_axi();
    int number;
    int first;
    int step;

    if (b_busy && !cfg_pin_d2) begin
      abandon(b_number, b_seen);
      b_busy = 1'b0;
    end
    if (r_busy && !cfg_pin_d2) begin
      abandon(r_number, r_seen);
      r_busy = 1'b0;
    end
    while (axi_head < axi_tail && axi_done[axi_head])
      axi_head++;
    while (axi_accepted_head < axi_tail &&
           (axi_accepted[axi_accepted_head] || axi_done[axi_accepted_head]))
      axi_accepted_head++;

    // Start after every earlier transaction, unless marked overlap. With
    // flag bit 2 a transaction starts once the earlier ones are accepted, so
    // it can be presented while a response waits for its ready.
    first = flags[2] ? axi_accepted_head : axi_head;
    if (!wr_busy && (flags[2] || !b_busy)) begin
      number = next_of(1'b1, wr_next);
      if (number < axi_tail && (axi_overlap[number] || number == first)) begin
        wr_busy   = 1'b1;
        wr_number = number;
        wr_next   = number + 1;
        wr_start  = cycle >>> 1;
        aw_done   = 1'b0;
        w_done    = 1'b0;
      end
    end
    if (!rd_busy && (flags[2] || !r_busy)) begin
      number = next_of(1'b0, rd_next);
      if (number < axi_tail && (axi_overlap[number] || number == first)) begin
        rd_busy   = 1'b1;
        rd_number = number;
        rd_next   = number + 1;
        ar_done   = 1'b0;
      end
    end

    step = (cycle >>> 1) - wr_start;
    s_axi_awvalid = wr_busy && !aw_done && step >= axi_aw_delay[wr_number];
    s_axi_wvalid  = wr_busy && !w_done && step >= axi_w_delay[wr_number];
    s_axi_arvalid = rd_busy && !ar_done;
    s_axi_awaddr  = s_axi_awvalid ? axi_addr[wr_number] : junk[23:16];
    s_axi_wdata   = s_axi_wvalid ? axi_data[wr_number] : ~junk;
    s_axi_wstrb   = s_axi_wvalid ? axi_strb[wr_number] : junk[11:8];
    s_axi_araddr  = s_axi_arvalid ? axi_addr[rd_number] : junk[31:24];
    s_axi_bready  = bready_level;
    s_axi_rready  = rready_level;

    if ((s_axi_awvalid || s_axi_wvalid) && b_busy)
      writes_held_back++;
    if (s_axi_arvalid && r_busy)
      reads_held_back++;
  endtask

  task automatic drive_cycle();
    junk = junk ^ (junk << 13);
    junk = junk ^ (junk >> 17);
    junk = junk ^ (junk << 5);

    frame_trigger = 1'b0;
    apply_events();

    if (flags[1])
      dac_ready = (buffer_level < BUFFER_SIZE);

    drive_tone();
    if (!cycle[0])
      drive_axi();
  endtask

  // ==========================================================================
  // Sample, just before core edge `cycle` + 1
  // ==========================================================================

  task automatic check_unknown();
    if ((^{tone_ready, dac_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
           s_axi_rvalid}) === 1'bx)
      report($sformatf("unknown handshake output (tone_ready %b dac_valid %b aw %b w %b b %b ar %b r %b)",
                       tone_ready, dac_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                       s_axi_arready, s_axi_rvalid));
    if (dac_valid === 1'b1 && (^{dac_i, dac_q}) === 1'bx)
      report($sformatf("unknown DAC data %h %h", dac_i, dac_q));
    if (s_axi_bvalid === 1'b1 && (^s_axi_bresp) === 1'bx)
      report("unknown s_axi_bresp");
    if (s_axi_rvalid === 1'b1 && (^{s_axi_rresp, s_axi_rdata}) === 1'bx)
      report("unknown s_axi_rresp or s_axi_rdata");
  endtask

  // Reset windows per the Rolleston-TGEN specification, section 7. The logic
  // is in reset two cycles after its pin is low, and the core is up 64
  // cycles after it leaves reset.
  task automatic check_resets();
    if (!core_pin_d2)
      core_run = 0;
    else if (core_run <= CLEAR_CYCLES)
      core_run++;

    if (core_run <= CLEAR_CYCLES && (tone_ready !== 1'b0 || dac_valid !== 1'b0))
      report($sformatf("tone_ready %b dac_valid %b while the core is %s",
                       tone_ready, dac_valid, core_pin_d2 ? "clearing" : "in reset"));

    if (cycle >= 4 && !cfg_pin_d2 &&
        {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      report($sformatf("AXI ready or valid high in configuration reset (aw %b w %b b %b ar %b r %b)",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
  endtask

  task automatic check_tone();
    if (tone_valid && tone_ready === 1'b1) begin
      if (tone_head >= tone_count)
        report($sformatf("tone update %0d accepted, only %0d expected", tone_head, tone_count));
      else if (cycle != tone_exp[tone_head])
        report($sformatf("tone update %0d accepted, expected cycle %0d got %0d",
                         tone_head, tone_exp[tone_head], cycle));
      tone_head++;
    end
  endtask

  task automatic check_dac();
    bit accepted;
    accepted = (dac_valid === 1'b1 && dac_ready);

    if (core_run == 0) begin
      burst_fill  = 0;
      burst_start = -1;
    end
    if (!dac_ready)
      burst_stalled = 1'b1;

    // A sample that waited for dac_ready stays on the pins until taken
    if (dac_held && core_pin_d2 && (dac_valid !== 1'b1 || {dac_i, dac_q} !== dac_last))
      report($sformatf("DAC sample %0d withdrawn while dac_ready was low, expected %h got valid %b data %h",
                       dac_seen, dac_last, dac_valid, {dac_i, dac_q}));
    dac_held = (dac_valid === 1'b1 && !dac_ready);
    dac_last = {dac_i, dac_q};

    if (accepted) begin
      if (dac_seen >= dac_count)
        report($sformatf("DAC sample %0d, only %0d expected, got %h", dac_seen, dac_count,
                         {dac_i, dac_q}));
      else if ({dac_i, dac_q} !== dac_exp[dac_seen])
        report($sformatf("DAC sample %0d expected %h got %h", dac_seen, dac_exp[dac_seen],
                         {dac_i, dac_q}));
      dac_seen++;

      if (burst_fill == 0) begin
        if (burst_start >= 0 && !burst_stalled && cycle - burst_start > frame_cycles)
          frame_cycles = cycle - burst_start;
        burst_start   = cycle;
        burst_stalled = 1'b0;
      end
      burst_fill = (burst_fill + 1) % BURST_LENGTH;
    end

    // DAC-side buffer at 24 MS/s
    if (flags[1]) begin
      if (accepted) begin
        buffer_level++;
        buffer_received++;
      end
      if (draining) begin
        drain_phase += DRAIN_STEP;
        if (drain_phase >= DRAIN_PERIOD) begin
          drain_phase -= DRAIN_PERIOD;
          if (buffer_level == 0)
            report($sformatf("DAC buffer underflow after %0d samples", buffer_received));
          else
            buffer_level--;
        end
      end
      if (buffer_received >= BURST_LENGTH)
        draining = 1'b1;
    end
  endtask

  task automatic check_axi();
    logic [71:0] expected;

    if (s_axi_bvalid === 1'b1) begin
      if (!b_busy)
        report("s_axi_bvalid with no write outstanding");
      else if (!b_seen) begin
        b_seen   = 1'b1;
        expected = axi_exp[b_number];
        if (cycle != expected[71:40] || s_axi_bresp !== expected[33:32])
          report($sformatf("AXI transaction %0d (write %h): expected BVALID in cycle %0d resp %0d, got cycle %0d resp %0d",
                           b_number, axi_addr[b_number], $signed(expected[71:40]), expected[33:32],
                           cycle, s_axi_bresp));
      end
    end

    if (s_axi_rvalid === 1'b1) begin
      if (!r_busy)
        report("s_axi_rvalid with no read outstanding");
      else if (!r_seen) begin
        r_seen   = 1'b1;
        expected = axi_exp[r_number];
        if (cycle != expected[71:40] || s_axi_rresp !== expected[33:32] ||
            (expected[36] && s_axi_rdata !== expected[31:0]))
          report($sformatf("AXI transaction %0d (read %h): expected RVALID in cycle %0d resp %0d data %h, got cycle %0d resp %0d data %h",
                           r_number, axi_addr[r_number], $signed(expected[71:40]), expected[33:32],
                           expected[31:0], cycle, s_axi_rresp, s_axi_rdata));
      end
    end

    // Outputs of the clk_cfg domain hold for both core cycles
    if (!cycle[0]) begin
      axi_even      = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
      axi_even_data = {s_axi_bresp, s_axi_rresp, s_axi_rdata};
      return;
    end
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== axi_even ||
        (s_axi_bvalid === 1'b1 && s_axi_bresp !== axi_even_data[35:34]) ||
        (s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} !== axi_even_data[33:0]))
      report("AXI output changed between the two core cycles of a clk_cfg cycle");

    // A response left waiting at the last clk_cfg edge is still shown,
    // unchanged, unless the slave has entered reset since
    if (cfg_pin_d2 && b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp))
      report($sformatf("B response of AXI transaction %0d not held while s_axi_bready was low: bvalid %b bresp %0d, shown with bresp %0d",
                       b_number, s_axi_bvalid, s_axi_bresp, b_held_resp));
    if (cfg_pin_d2 && r_held &&
        (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held_data))
      report($sformatf("R response of AXI transaction %0d not held while s_axi_rready was low: rvalid %b rresp %0d rdata %h, shown with rresp %0d rdata %h",
                       r_number, s_axi_rvalid, s_axi_rresp, s_axi_rdata, r_held_data[33:32],
                       r_held_data[31:0]));

    // One write and one read at a time
    if (b_busy && ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1)))
      report($sformatf("write of AXI transaction %0d accepted while the B response of transaction %0d waits",
                       wr_number, b_number));
    if (r_busy && s_axi_arvalid && s_axi_arready === 1'b1)
      report($sformatf("read of AXI transaction %0d accepted while the R response of transaction %0d waits",
                       rd_number, r_number));

    // Responses taken in this cycle
    if (b_busy && s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (axi_exp[b_number][37])
        report($sformatf("AXI transaction %0d: B response taken, expected to be withdrawn by configuration reset",
                         b_number));
      if (cycle > axi_exp[b_number][71:40] + 1)
        responses_waited++;
      b_taken++;
      b_busy = 1'b0;
      axi_done[b_number] = 1'b1;
      axi_finished++;
    end
    if (r_busy && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (axi_exp[r_number][37])
        report($sformatf("AXI transaction %0d: R response taken, expected to be withdrawn by configuration reset",
                         r_number));
      if (cycle > axi_exp[r_number][71:40] + 1)
        responses_waited++;
      r_taken++;
      r_busy = 1'b0;
      axi_done[r_number] = 1'b1;
      axi_finished++;
    end
    b_held      = s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_held      = s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_held_data = {s_axi_rresp, s_axi_rdata};

    // Requests accepted in this cycle
    if (wr_busy && s_axi_awvalid && s_axi_awready === 1'b1)
      aw_done = 1'b1;
    if (wr_busy && s_axi_wvalid && s_axi_wready === 1'b1)
      w_done = 1'b1;
    if (rd_busy && s_axi_arvalid && s_axi_arready === 1'b1)
      ar_done = 1'b1;
    if (wr_busy && aw_done && w_done) begin
      writes_accepted++;
      axi_accepted[wr_number] = 1'b1;
      wr_busy  = 1'b0;
      b_busy   = 1'b1;
      b_number = wr_number;
      b_seen   = 1'b0;
    end
    if (rd_busy && ar_done) begin
      reads_accepted++;
      axi_accepted[rd_number] = 1'b1;
      rd_busy  = 1'b0;
      r_busy   = 1'b1;
      r_number = rd_number;
      r_seen   = 1'b0;
    end
  endtask

  // Outputs are ignored until the reset pins, low from time zero, have
  // reached the logic: two core cycles, and two clk_cfg cycles for AXI.
  task automatic sample_cycle();
    if (cycle >= CHECK_START)
      check_unknown();
    if (cycle >= 2) begin
      check_resets();
      check_tone();
      check_dac();
    end
    if (cycle >= 4)
      check_axi();

    core_pin_d2 = core_pin_d1;
    core_pin_d1 = rst_core_n;
    if (cycle[0]) begin
      cfg_pin_d2 = cfg_pin_d1;
      cfg_pin_d1 = rst_cfg_n;
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic close_case();
    if (stim_next < stim_count)
      report($sformatf("%0d stimulus records after END", stim_count - stim_next));
    if (dac_seen < dac_count)
      report($sformatf("DAC sample %0d expected %h, missing (%0d of %0d seen)",
                       dac_seen, dac_exp[dac_seen], dac_seen, dac_count));
    if (tone_head < tone_count)
      report($sformatf("tone update %0d expected in cycle %0d, missing (%0d of %0d accepted)",
                       tone_head, tone_exp[tone_head], tone_head, tone_count));
    while (axi_head < axi_tail && axi_done[axi_head])
      axi_head++;
    if (axi_head < axi_count)
      report($sformatf("AXI transaction %0d expected in cycle %0d, missing (%0d of %0d done)",
                       axi_head, $signed(axi_exp[axi_head][71:40]), axi_finished, axi_count));
    if (writes_accepted + reads_accepted != b_taken + r_taken + responses_lost + responses_withdrawn)
      report($sformatf("AXI %0d writes and %0d reads accepted, %0d B and %0d R responses taken, %0d lost, %0d withdrawn",
                       writes_accepted, reads_accepted, b_taken, r_taken, responses_lost,
                       responses_withdrawn));

    if (flags[0]) begin
      if (frame_cycles < 0) begin
        report("frame_cycles not measured, no two bursts with dac_ready high between them");
      end else begin
        $display("FIGURE frame_cycles %0d", frame_cycles);
        if (frame_cycles > FRAME_LIMIT)
          report($sformatf("frame_cycles %0d exceeds %0d", frame_cycles, FRAME_LIMIT));
      end
    end
    print_case();
  endtask

  // ==========================================================================
  // Case sequence
  // ==========================================================================

  // Two runs play a second case after their own, since the sign-off command
  // takes twelve runs at most
  function automatic string second_case(input string name);
    if (name == "counters")
      return "axi_collision";
    if (name == "reset_cfg")
      return "reset_cfg_axi";
    return "";
  endfunction

  task automatic clear_state();
    rst_core_n    = 1'b0;
    rst_cfg_n     = 1'b0;
    tone_valid    = 1'b0;
    tone_index    = '0;
    tone_field    = '0;
    tone_value    = '0;
    frame_trigger = 1'b0;
    dac_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    end_reached     = 1'b0;
    case_printed    = 1'b0;
    case_errors     = errors;
    junk            = 32'h2545_f491;
    stim_next       = 0;
    tone_tail       = 0;
    tone_head       = 0;
    axi_tail        = 0;
    axi_head        = 0;
    axi_accepted_head = 0;
    axi_finished    = 0;
    axi_even        = '0;
    axi_even_data   = '0;
    bready_level    = 1'b1;
    rready_level    = 1'b1;
    wr_busy         = 1'b0;
    wr_number       = 0;
    wr_next         = 0;
    wr_start        = 0;
    aw_done         = 1'b0;
    w_done          = 1'b0;
    rd_busy         = 1'b0;
    rd_number       = 0;
    rd_next         = 0;
    ar_done         = 1'b0;
    b_busy          = 1'b0;
    b_number        = 0;
    b_seen          = 1'b0;
    b_held          = 1'b0;
    b_held_resp     = '0;
    r_busy          = 1'b0;
    r_number        = 0;
    r_seen          = 1'b0;
    r_held          = 1'b0;
    r_held_data     = '0;
    writes_accepted = 0;
    reads_accepted  = 0;
    b_taken         = 0;
    r_taken         = 0;
    responses_lost  = 0;
    responses_withdrawn = 0;
    responses_waited = 0;
    writes_held_back = 0;
    reads_held_back = 0;
    dac_seen        = 0;
    dac_held        = 1'b0;
    dac_last        = '0;
    core_pin_d1     = 1'b0;
    core_pin_d2     = 1'b0;
    cfg_pin_d1      = 1'b0;
    cfg_pin_d2      = 1'b0;
    core_run        = 0;
    burst_fill      = 0;
    burst_start     = -1;
    burst_stalled   = 1'b0;
    frame_cycles    = -1;
    buffer_level    = 0;
    buffer_received = 0;
    drain_phase     = 0;
    draining        = 1'b0;
    stim_count      = 0;
    dac_count       = 0;
    tone_count      = 0;
    axi_count       = 0;
    flags           = '0;
    end_cycle       = -1;
  endtask

  task automatic start_case(input string name);
    clear_state();
    case_name     = name;
    case_dir      = {"tests/cases/", name, "/"};
    case_start_ns = $realtime;
    load_case();
    if (!load_ok) begin
      errors++;
      finish_run();
    end
  endtask

  // Both reset pins stay low for CASE_GAP cycles or one more before the next
  // case starts, so that it begins in reset as the model assumes, and the
  // core cycle keeps its parity against clk_cfg.
  task automatic next_case();
    string name;
    name = second_case(case_name);
    if (case_name != test_name || name == "") begin
      finish_run();
      return;
    end
    start_case(name);
    cycle = cycle[0] ? -CASE_GAP - 1 : -CASE_GAP - 2;
  endtask

  // ==========================================================================
  // Clocks and main loop
  // ==========================================================================

  initial begin
    cycle      = 0;
    errors     = 0;
    finished   = 1'b0;
    setup_done = 1'b0;
    case_name  = "";
    clear_state();
    clk_core   = 1'b0;
    clk_cfg    = 1'b0;

    // Plusargs and case files
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    period_ns = 7.5;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    half_ns = period_ns / 2.0;

    if (test_name == "") begin
      $display("tgen_tb: no +test=<run> given");
      errors = 1;
      finish_run();
    end else begin
      start_case(test_name);
    end
    setup_done = !finished;

    // Core edge n at (n + 1/2) periods, clk_cfg rising with the even ones
    #(half_ns);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = !cycle[0];
      #(DRIVE_NS);
      drive_cycle();
      #(half_ns - DRIVE_NS);
      clk_core = 1'b0;
      #(half_ns - DRIVE_NS);
      sample_cycle();
      if (end_reached) begin
        close_case();
        next_case();
      end
      #(DRIVE_NS);
      cycle++;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (setup_done);
    forever begin
      #(16 * period_ns);
      if ($realtime - case_start_ns > (end_cycle + CASE_GAP + 256) * period_ns) begin
        report($sformatf("watchdog expired, END of cycle %0d not reached", end_cycle));
        finish_run();
      end
    end
  end

endmodule
