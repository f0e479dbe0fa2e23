# ==============================================================================
# post_global_place.tcl
# Scan chains, then the spare groups
# ==============================================================================

source $::env(TGEN_FLOW)/hooks/scan_stitch.tcl

source $::env(TGEN_FLOW)/spare_cells.tcl
tgen_spare_build
