# ==============================================================================
# tgen.toml
# Sign-off configuration of the tgen macro
# ==============================================================================

include = "signoff/tgen.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/tgen/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/tgen/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/tgen/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tgen_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgen_shift.sdc"]
