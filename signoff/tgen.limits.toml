# ==============================================================================
# tgen.limits.toml
# Sign-off limits of the tgen macro
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Planned size. The first synthesis gave about 50,000 logic cells with three
# multiplies per butterfly. Sign-off allows 1.5 times this setting (96,000),
# about twice the measured size, since synthesis settings alone move the count
# by half.
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 15.0
uncertainty_ns = [0.05, 0.45]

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
# Throughput
# ------------------------------------------------------------------------------

# from the bench line FIGURE frame_cycles
[[goal]]
figure = "bench_frame_cycles"
max    = 680

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 1667.04 x 1190.70 um, from 54% starting utilization
# and 1.4:1 on the placed netlist.
[[goal]]
figure = "die_area_um2"
max    = 1984945
