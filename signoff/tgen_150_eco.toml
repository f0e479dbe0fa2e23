# ==============================================================================
# tgen_150_eco.toml
# Sign-off configuration of the counter-clear fix, 150 MHz
# ==============================================================================

include = "signoff/tgen_150_eco.limits.toml"
design  = "eco/design_150.json"

# clk_cfg is clk_core divided by two outside the macro, with rising edges
# aligned, so every path between them is timed.
related_clocks = [["clk_core", "clk_cfg"]]

# The build that is judged; -D flow=FOLDER points a run at another one.
[vars]
flow = "build/flow"

# The reference netlist is the patched copy's own synthesis, by the flow's
# synthesis stage with its hooks (specification, section 14.3).
[files]
synth = "build/eco/synth/results/ihp-sg13g2/tgen/base/1_2_yosys.v"
odb   = "$flow/results/ihp-sg13g2/tgen/eco/6_final.odb"
gds   = "$flow/results/ihp-sg13g2/tgen/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional constraints are those of every grade, with the grade's
# periods (specification, section 12).
[[mode]]
name = "func"
sdc  = ["constraints/tgen_func.sdc"]
vars = { CORE_PERIOD = "6.667", CFG_PERIOD = "13.334" }

[[mode]]
name = "shift"
sdc  = ["constraints/tgen_shift.sdc"]

# ------------------------------------------------------------------------------
# Clocks and crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset pin is sampled by a two-flip-flop synchronizer of its domain"


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, so bit 0 of each response is always 0 (specification, 6)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1 and 0 select bytes of a 32-bit register and are ignored (specification, 6.1)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_cfg to clk_core"

# ------------------------------------------------------------------------------
# Ports without a budget in the specification
# ------------------------------------------------------------------------------

# The chain ends are not read in functional mode (scan_en low). Half the core
# period keeps them short there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.3335]
output_ns = [0.0, 3.3335]

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# The fix is drawn in Metal2 to Metal5 of release 1.5's routed database. Its
# cells are spares of that database, so no cell is added, moved or resized,
# and the clock tree, pins and the grid's top layer stay as they are.
[frozen]
start  = "$flow/results/ihp-sg13g2/tgen/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "metal-only fix of the counter clear on release 1.5 (specification, section 14)"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The workload power bar of this grade (55.8 mW) is a locked goal.

# The fix uses spare cells in place and routes only its own nets
# (specification, section 14.4).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 12

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The ECO's bench reads the patched copy under build/eco/src (make eco-copy),
# so every fault is planted in that copy's register block. The first restores
# release 1.5's clear rule, and the next two drop one of the two new terms;
# the counters_w1c run must fail each. The last six are release 1.5's faults of
# a master holding bready or rready low, moved to the copy.

[[fault]]
patch = "eco/faults/regs_any_write_clears.patch"
fails = "bench:run/test=counters_w1c"

[[fault]]
patch = "eco/faults/regs_clear_ignores_strobe.patch"
fails = "bench:run/test=counters_w1c"

[[fault]]
patch = "eco/faults/regs_clear_ignores_data.patch"
fails = "bench:run/test=counters_w1c"

[[fault]]
patch = "eco/faults/regs_bvalid_drop.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/regs_bresp_follow.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/regs_rdata_reload.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/regs_rdata_core_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/regs_write_while_b.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/regs_read_while_r.patch"
fails = "bench"
