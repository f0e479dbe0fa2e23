// ============================================================================
// tgen_out_fifo.sv
// Output sample FIFO and DAC handshake
// ============================================================================

module tgen_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [15:0] push_i,
  input  logic [15:0] push_q,
  input  logic        dac_ready,
  output logic        dac_valid,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q
);

  localparam int DEPTH = 8;

  // Entry 0 holds the oldest sample and drives the DAC pins straight from its
  // flip-flops. A pop moves every entry down by one.
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] valid_below;
  logic [31:0]      entry [DEPTH];
  logic             pop;

  assign valid_above = {1'b0, valid_q[DEPTH-1:1]};
  assign valid_below = {valid_q[DEPTH-2:0], 1'b1};
  assign pop         = dac_valid & dac_ready;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        take_next;
    logic        take_push;
    logic        gated_clk;
    logic [31:0] next_sample;
    logic [31:0] sample_q;

    if (e < DEPTH - 1) begin : g_next
      assign next_sample = entry[e+1];
    end else begin : g_last
      assign next_sample = '0;
    end

    assign take_next = pop & valid_above[e];
    assign take_push = push_valid & (pop ? valid_q[e] & ~valid_above[e] : ~valid_q[e] & valid_below[e]);

    tgen_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_next | take_push),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      sample_q <= take_push ? {push_i, push_q} : next_sample;

    assign entry[e] = sample_q;
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n)
      valid_q <= '0;
    else if (push_valid && !pop)
      valid_q <= {valid_q[DEPTH-2:0], 1'b1};
    else if (pop && !push_valid)
      valid_q <= valid_above;

  assign dac_valid      = valid_q[0] & rst_n;
  assign {dac_i, dac_q} = entry[0];

endmodule
