# ==============================================================================
# post_cts.tcl
# Port budgets against the built tree, then repair
# ==============================================================================

# ORFS has unset SDC_FILE by this stage, so the path comes in TGEN_SDC. The
# budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(TGEN_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
