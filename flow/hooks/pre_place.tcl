# ==============================================================================
# pre_place.tcl
# Upright SRAM twins in place for placement
# ==============================================================================

source $::env(TGEN_FLOW)/sram_upright.tcl
tgen_sram_upright_in
