// ============================================================================
// tgen.sv
// Readout-tone synthesizer top level
// ============================================================================

module tgen #(
  parameter int MULTS = 3
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [5:0]  tone_index,
  input  logic [1:0]  tone_field,
  input  logic [31:0] tone_value,

  input  logic        frame_trigger,

  output logic        dac_valid,
  input  logic        dac_ready,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic cfg_rst_n;

  tgen_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  tgen_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic        advance;
  logic        up;
  logic        clearing;
  logic [5:0]  clear_addr;
  logic        boundary;
  logic        hold;
  logic        drain;
  logic        tone_active;
  logic [7:0]  tone_f;
  logic        place_set;
  logic        ifft_active;
  logic [2:0]  ifft_pass;
  logic [6:0]  ifft_step;
  logic        ifft_set;
  logic        out_active;
  logic [6:0]  out_m;
  logic        out_set;
  logic        out_start;
  logic        queue_empty;
  logic        sat_place;
  logic        sat_ifft;
  logic        sat_out;
  logic        clear_underrun;
  logic        clear_saturation;
  logic [31:0] underrun_count;
  logic [31:0] saturation_count;

  tgen_frame_seq u_seq (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .dac_ready        (dac_ready),
    .frame_trigger    (frame_trigger),
    .queue_empty      (queue_empty),
    .sat_place        (sat_place),
    .sat_ifft         (sat_ifft),
    .sat_out          (sat_out),
    .clear_underrun   (clear_underrun),
    .clear_saturation (clear_saturation),
    .stall_q          (),
    .advance          (advance),
    .up               (up),
    .clearing         (clearing),
    .clear_addr       (clear_addr),
    .boundary         (boundary),
    .hold             (hold),
    .drain            (drain),
    .tone_active      (tone_active),
    .tone_f           (tone_f),
    .place_set        (place_set),
    .ifft_active      (ifft_active),
    .ifft_pass        (ifft_pass),
    .ifft_step        (ifft_step),
    .ifft_set         (ifft_set),
    .out_active       (out_active),
    .out_m            (out_m),
    .out_set          (out_set),
    .out_start        (out_start),
    .underrun_count   (underrun_count),
    .saturation_count (saturation_count)
  );

  // --------------------------------------------------------------------------
  // Tone updates and tone pass
  // --------------------------------------------------------------------------

  logic [5:0]  head_index;
  logic [1:0]  head_field;
  logic [31:0] head_value;
  logic [63:0] enable_mask;

  tgen_update_queue u_queue (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .up         (up),
    .hold       (hold),
    .drain      (drain),
    .tone_valid (tone_valid),
    .tone_index (tone_index),
    .tone_field (tone_field),
    .tone_value (tone_value),
    .tone_ready (tone_ready),
    .empty      (queue_empty),
    .head_index (head_index),
    .head_field (head_field),
    .head_value (head_value)
  );

  logic        tc0_enable;
  logic        tc0_write;
  logic [5:0]  tc0_addr;
  logic [63:0] tc0_wdata;
  logic [63:0] tc0_wmask;
  logic [63:0] tc0_rdata;
  logic        tc1_enable;
  logic        tc1_write;
  logic [5:0]  tc1_addr;
  logic [63:0] tc1_wdata;
  logic [63:0] tc1_wmask;
  logic [63:0] tc1_rdata;
  logic        coef_valid;
  logic [7:0]  coef_bin;
  logic [15:0] coef_re;
  logic [15:0] coef_im;

  tgen_tone_engine u_tone (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .boundary    (boundary),
    .tone_active (tone_active),
    .tone_f      (tone_f),
    .clearing    (clearing),
    .clear_addr  (clear_addr),
    .drain       (drain),
    .head_index  (head_index),
    .head_field  (head_field),
    .head_value  (head_value),
    .enable_mask (enable_mask),
    .tc0_enable  (tc0_enable),
    .tc0_write   (tc0_write),
    .tc0_addr    (tc0_addr),
    .tc0_wdata   (tc0_wdata),
    .tc0_wmask   (tc0_wmask),
    .tc0_rdata   (tc0_rdata),
    .tc1_enable  (tc1_enable),
    .tc1_write   (tc1_write),
    .tc1_addr    (tc1_addr),
    .tc1_wdata   (tc1_wdata),
    .tc1_wmask   (tc1_wmask),
    .tc1_rdata   (tc1_rdata),
    .coef_valid  (coef_valid),
    .coef_bin    (coef_bin),
    .coef_re     (coef_re),
    .coef_im     (coef_im)
  );

  tgen_sram_64x64 u_tc0 (
    .clk    (clk_core),
    .enable (tc0_enable),
    .write  (tc0_write),
    .addr   (tc0_addr),
    .wdata  (tc0_wdata),
    .wmask  (tc0_wmask),
    .rdata  (tc0_rdata)
  );

  tgen_sram_64x64 u_tc1 (
    .clk    (clk_core),
    .enable (tc1_enable),
    .write  (tc1_write),
    .addr   (tc1_addr),
    .wdata  (tc1_wdata),
    .wmask  (tc1_wmask),
    .rdata  (tc1_rdata)
  );

  // --------------------------------------------------------------------------
  // Placement and IFFT
  // --------------------------------------------------------------------------

  logic        place_rd_en;
  logic        place_rd_bank;
  logic [5:0]  place_rd_addr;
  logic [63:0] place_rdata;
  logic        place_wr_en;
  logic        place_wr_bank;
  logic [5:0]  place_wr_addr;
  logic [63:0] place_wdata;

  tgen_bin_placer u_placer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .scan_en       (scan_en),
    .coef_valid    (coef_valid),
    .coef_bin      (coef_bin),
    .coef_re       (coef_re),
    .coef_im       (coef_im),
    .place_rd_en   (place_rd_en),
    .place_rd_bank (place_rd_bank),
    .place_rd_addr (place_rd_addr),
    .place_rdata   (place_rdata),
    .place_wr_en   (place_wr_en),
    .place_wr_bank (place_wr_bank),
    .place_wr_addr (place_wr_addr),
    .place_wdata   (place_wdata),
    .sat_place     (sat_place)
  );

  logic        ola_valid;
  logic [6:0]  ola_m;
  logic [31:0] ola_lo;
  logic [31:0] ola_hi;
  logic        x0_enable;
  logic        x0_write;
  logic [5:0]  x0_addr;
  logic [63:0] x0_wdata;
  logic [63:0] x0_wmask;
  logic [63:0] x0_rdata;
  logic        x1_enable;
  logic        x1_write;
  logic [5:0]  x1_addr;
  logic [63:0] x1_wdata;
  logic [63:0] x1_wmask;
  logic [63:0] x1_rdata;
  logic        y0_enable;
  logic        y0_write;
  logic [5:0]  y0_addr;
  logic [63:0] y0_wdata;
  logic [63:0] y0_wmask;
  logic [63:0] y0_rdata;
  logic        y1_enable;
  logic        y1_write;
  logic [5:0]  y1_addr;
  logic [63:0] y1_wdata;
  logic [63:0] y1_wmask;
  logic [63:0] y1_rdata;

  tgen_ifft #(
    .MULTS (MULTS)
  ) u_ifft (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .scan_en       (scan_en),
    .clearing      (clearing),
    .clear_addr    (clear_addr),
    .boundary      (boundary),
    .place_set     (place_set),
    .ifft_active   (ifft_active),
    .ifft_pass     (ifft_pass),
    .ifft_step     (ifft_step),
    .ifft_set      (ifft_set),
    .out_active    (out_active),
    .out_m         (out_m),
    .out_set       (out_set),
    .place_rd_en   (place_rd_en),
    .place_rd_bank (place_rd_bank),
    .place_rd_addr (place_rd_addr),
    .place_rdata   (place_rdata),
    .place_wr_en   (place_wr_en),
    .place_wr_bank (place_wr_bank),
    .place_wr_addr (place_wr_addr),
    .place_wdata   (place_wdata),
    .ola_valid     (ola_valid),
    .ola_m         (ola_m),
    .ola_lo        (ola_lo),
    .ola_hi        (ola_hi),
    .x0_enable     (x0_enable),
    .x0_write      (x0_write),
    .x0_addr       (x0_addr),
    .x0_wdata      (x0_wdata),
    .x0_wmask      (x0_wmask),
    .x0_rdata      (x0_rdata),
    .x1_enable     (x1_enable),
    .x1_write      (x1_write),
    .x1_addr       (x1_addr),
    .x1_wdata      (x1_wdata),
    .x1_wmask      (x1_wmask),
    .x1_rdata      (x1_rdata),
    .y0_enable     (y0_enable),
    .y0_write      (y0_write),
    .y0_addr       (y0_addr),
    .y0_wdata      (y0_wdata),
    .y0_wmask      (y0_wmask),
    .y0_rdata      (y0_rdata),
    .y1_enable     (y1_enable),
    .y1_write      (y1_write),
    .y1_addr       (y1_addr),
    .y1_wdata      (y1_wdata),
    .y1_wmask      (y1_wmask),
    .y1_rdata      (y1_rdata),
    .sat_ifft      (sat_ifft)
  );

  tgen_sram_64x64 u_x0 (
    .clk    (clk_core),
    .enable (x0_enable),
    .write  (x0_write),
    .addr   (x0_addr),
    .wdata  (x0_wdata),
    .wmask  (x0_wmask),
    .rdata  (x0_rdata)
  );

  tgen_sram_64x64 u_x1 (
    .clk    (clk_core),
    .enable (x1_enable),
    .write  (x1_write),
    .addr   (x1_addr),
    .wdata  (x1_wdata),
    .wmask  (x1_wmask),
    .rdata  (x1_rdata)
  );

  tgen_sram_64x64 u_y0 (
    .clk    (clk_core),
    .enable (y0_enable),
    .write  (y0_write),
    .addr   (y0_addr),
    .wdata  (y0_wdata),
    .wmask  (y0_wmask),
    .rdata  (y0_rdata)
  );

  tgen_sram_64x64 u_y1 (
    .clk    (clk_core),
    .enable (y1_enable),
    .write  (y1_write),
    .addr   (y1_addr),
    .wdata  (y1_wdata),
    .wmask  (y1_wmask),
    .rdata  (y1_rdata)
  );

  // --------------------------------------------------------------------------
  // Window, overlap-add and DAC stream
  // --------------------------------------------------------------------------

  logic [15:0] output_scale;
  logic        tail_enable;
  logic        tail_write;
  logic [5:0]  tail_addr;
  logic [63:0] tail_wdata;
  logic [63:0] tail_wmask;
  logic [63:0] tail_rdata;
  logic        push_valid;
  logic [15:0] push_i;
  logic [15:0] push_q;

  tgen_ola u_ola (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .advance      (advance),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .clear_addr   (clear_addr),
    .out_start    (out_start),
    .output_scale (output_scale),
    .ola_valid    (ola_valid),
    .ola_m        (ola_m),
    .ola_lo       (ola_lo),
    .ola_hi       (ola_hi),
    .tail_enable  (tail_enable),
    .tail_write   (tail_write),
    .tail_addr    (tail_addr),
    .tail_wdata   (tail_wdata),
    .tail_wmask   (tail_wmask),
    .tail_rdata   (tail_rdata),
    .push_valid   (push_valid),
    .push_i       (push_i),
    .push_q       (push_q),
    .sat_out      (sat_out)
  );

  tgen_sram_64x64 u_tail (
    .clk    (clk_core),
    .enable (tail_enable),
    .write  (tail_write),
    .addr   (tail_addr),
    .wdata  (tail_wdata),
    .wmask  (tail_wmask),
    .rdata  (tail_rdata)
  );

  tgen_out_fifo u_fifo (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_i     (push_i),
    .push_q     (push_q),
    .dac_ready  (dac_ready),
    .dac_valid  (dac_valid),
    .dac_i      (dac_i),
    .dac_q      (dac_q)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  tgen_regs u_regs (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .core_up          (up),
    .underrun_count   (underrun_count),
    .saturation_count (saturation_count),
    .enable_mask      (enable_mask),
    .output_scale     (output_scale),
    .clear_underrun   (clear_underrun),
    .clear_saturation (clear_saturation)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are inserted after synthesis. Until then scan_in has no load
  // and scan_out is held low.
  assign scan_out = '0;

endmodule
