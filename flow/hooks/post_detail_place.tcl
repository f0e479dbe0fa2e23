# ==============================================================================
# post_detail_place.tcl
# Kit SRAMs back in place, and shared tie cells
# ==============================================================================

source $::env(TGEN_FLOW)/sram_upright.tcl
tgen_sram_upright_out

source $::env(TGEN_FLOW)/hooks/tie_share.tcl
