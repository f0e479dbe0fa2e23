# ==============================================================================
# tgen_150.limits.toml
# Sign-off limits of the tgen macro, 150 MHz grade
# ==============================================================================

# The 150 MHz grade is the same macro, layout and function as the 133.3 MHz
# design of tgen.limits.toml, clocked 1.125 times faster. The port budgets
# are the outside delays of the sequencer, the DAC interface and the
# AXI4-Lite master, which a faster clock does not shorten, so they stay as
# at 133.3 MHz. Scan shift is the tester's and does not change.

kind = "block"
kit  = "ihp-sg13g2"

# Planned size, as for the 133.3 MHz design (ceiling 96,000).
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.667

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 13.334
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk_core", "clk_cfg"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_core", "clk_cfg"]
driver = "sg13g2_buf_8"

[[timing.port]]
name      = ["tone_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name     = ["frame_trigger"]
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["dac_*"]
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 25

# ------------------------------------------------------------------------------
# Throughput and power
# ------------------------------------------------------------------------------

# from the bench line FIGURE frame_cycles: 28.2 MS/s at 150 MHz
[[goal]]
figure = "bench_frame_cycles"
max    = 680

# Workload power at 150 MHz, the 49.6 mW of the 133.3 MHz design scaled by
# the clock frequency
[[goal]]
figure = "power_mw"
max    = 55.8

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline of the 133.3 MHz design: 1667.04 x 1190.70 um.
[[goal]]
figure = "die_area_um2"
max    = 1984945
