// ============================================================================
// tgen_update_queue.sv
// Four-entry queue of tone updates
// ============================================================================

module tgen_update_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        up,
  input  logic        hold,
  input  logic        drain,
  input  logic        tone_valid,
  input  logic [5:0]  tone_index,
  input  logic [1:0]  tone_field,
  input  logic [31:0] tone_value,
  output logic        tone_ready,
  output logic        empty,
  output logic [5:0]  head_index,
  output logic [1:0]  head_field,
  output logic [31:0] head_value
);

  localparam int DEPTH = 4;

  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic        push;
  logic [39:0] entry [DEPTH];

  assign tone_ready = up & ~count_q[2] & ~hold & rst_n;
  assign push       = tone_valid & tone_ready;
  assign empty      = count_q == 3'd0;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        gated_clk;
    logic [39:0] update_q;

    tgen_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr_q == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      update_q <= {tone_index, tone_field, tone_value};

    assign entry[e] = update_q;
  end

  assign {head_index, head_field, head_value} = entry[read_ptr_q];

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push)
        write_ptr_q <= write_ptr_q + 2'd1;
      if (drain)
        read_ptr_q <= read_ptr_q + 2'd1;
      count_q <= count_q + 3'(push) - 3'(drain);
    end

endmodule
