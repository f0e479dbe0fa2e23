# ==============================================================================
# post_global_route.tcl
# Kit SRAM back in place, and figures after global routing
# ==============================================================================

unset_clock_uncertainty -hold [get_pins -hierarchical */u_macro/A_CLK]

source $::env(TGEN_FLOW)/sram_twin.tcl
tgen_sram_twin_out

source $::env(TGEN_FLOW)/stage_report.tcl
tgen_stage_report grt 1
