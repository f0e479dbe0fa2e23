// ============================================================================
// tgen_regs.sv
// AXI4-Lite register slave
// ============================================================================

module tgen_regs (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic        core_up,
  input  logic [31:0] underrun_count,
  input  logic [31:0] saturation_count,
  output logic [63:0] enable_mask,
  output logic [15:0] output_scale,
  output logic        clear_underrun,
  output logic        clear_saturation
);

  localparam logic [5:0]  TONE_ENABLE_LO   = 6'h00;
  localparam logic [5:0]  TONE_ENABLE_HI   = 6'h01;
  localparam logic [5:0]  OUTPUT_SCALE     = 6'h02;
  localparam logic [5:0]  UNDERRUN_COUNT   = 6'h03;
  localparam logic [5:0]  SATURATION_COUNT = 6'h04;
  localparam logic [15:0] SCALE_RESET      = 16'h0100;
  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;

  function automatic logic [31:0] apply_strobes(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  strobes
  );
    for (int b = 0; b < 4; b++)
      apply_strobes[8*b +: 8] = strobes[b] ? data[8*b +: 8] : current[8*b +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic       awready_q;
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic [5:0] write_word;
  logic       write_counter;
  logic       write_okay;

  assign write_word    = s_axi_awaddr[7:2];
  assign write_counter = write_word == UNDERRUN_COUNT || write_word == SATURATION_COUNT;
  assign write_okay    = write_word <= SATURATION_COUNT && (core_up || !write_counter);

  always_ff @(posedge clk)
    if (!rst_n) begin
      awready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      bresp_q   <= OKAY;
    end else begin
      awready_q <= s_axi_awvalid & s_axi_wvalid & ~bvalid_q & ~awready_q;
      if (awready_q) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_okay ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end

  // Register writes
  always_ff @(posedge clk)
    if (!rst_n) begin
      enable_mask  <= '0;
      output_scale <= SCALE_RESET;
    end else if (awready_q) begin
      case (write_word)
        TONE_ENABLE_LO: enable_mask[31:0]  <= apply_strobes(enable_mask[31:0], s_axi_wdata, s_axi_wstrb);
        TONE_ENABLE_HI: enable_mask[63:32] <= apply_strobes(enable_mask[63:32], s_axi_wdata, s_axi_wstrb);
        OUTPUT_SCALE:   output_scale       <= 16'(apply_strobes({16'b0, output_scale}, s_axi_wdata, s_axi_wstrb));
        default:        ;
      endcase
    end

  // A clear is held for one clk_cfg cycle, which spans two clk_core edges.
  always_ff @(posedge clk)
    if (!rst_n) begin
      clear_underrun   <= 1'b0;
      clear_saturation <= 1'b0;
    end else begin
      clear_underrun   <= awready_q & core_up & (write_word == UNDERRUN_COUNT);
      clear_saturation <= awready_q & core_up & (write_word == SATURATION_COUNT);
    end

  assign s_axi_awready = awready_q & rst_n;
  assign s_axi_wready  = awready_q & rst_n;
  assign s_axi_bvalid  = bvalid_q & rst_n;
  assign s_axi_bresp   = bresp_q;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        arready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [5:0]  read_word;
  logic        read_counter;
  logic        read_okay;
  logic [31:0] read_data;

  assign read_word    = s_axi_araddr[7:2];
  assign read_counter = read_word == UNDERRUN_COUNT || read_word == SATURATION_COUNT;
  assign read_okay    = read_word <= SATURATION_COUNT && (core_up || !read_counter);

  // Read data
  always_comb
    case (read_word)
      TONE_ENABLE_LO:   read_data = enable_mask[31:0];
      TONE_ENABLE_HI:   read_data = enable_mask[63:32];
      OUTPUT_SCALE:     read_data = {16'b0, output_scale};
      UNDERRUN_COUNT:   read_data = core_up ? underrun_count : '0;
      SATURATION_COUNT: read_data = core_up ? saturation_count : '0;
      default:          read_data = '0;
    endcase

  always_ff @(posedge clk)
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rresp_q   <= OKAY;
      rdata_q   <= '0;
    end else begin
      arready_q <= s_axi_arvalid & ~rvalid_q & ~arready_q;
      if (arready_q) begin
        rvalid_q <= 1'b1;
        rresp_q  <= read_okay ? OKAY : SLVERR;
        rdata_q  <= read_data;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end

  assign s_axi_arready = arready_q & rst_n;
  assign s_axi_rvalid  = rvalid_q & rst_n;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

endmodule
