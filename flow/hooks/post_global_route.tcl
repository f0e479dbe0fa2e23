# ==============================================================================
# post_global_route.tcl
# Figures after global routing and its repair
# ==============================================================================

source $::env(TGEN_FLOW)/stage_report.tcl
tgen_stage_report grt 1
