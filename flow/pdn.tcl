# ==============================================================================
# pdn.tcl
# Power grid of tgen
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# The SRAM array supply joins the logic supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Cell rows
# ------------------------------------------------------------------------------

# No ring and nothing on TopMetal2. The TopMetal1 straps are the block's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
source $::env(TGEN_BUILD)/floorplan/tgen_straps.tcl
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAM supplies are Metal4 bars across the strip's short side: VSS! over
# the full width, VDD! over the 38.8 um next to the pin edge and VDDARRAY! over
# the 18.9 um at the far edge. In a strip that lies flat, Metal5 straps every
# 8 um, alternating, land on all three and meet the TopMetal1 straps.
define_pdn_grid -name sram_flat -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
    -orient {R0 MX MY R180} -voltage_domains CORE
add_pdn_stripe  -grid sram_flat -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

# In an upright strip the bars lie across, under the core's TopMetal1 straps,
# which the floorplan script places over each strip. One cut a level keeps
# each via stack's Metal5 pad to about three tracks, since horizontal Metal5
# is the only signal layer across the strip. Full arrays left the global
# router no Metal5 capacity in a third of the gcells over the strips.
define_pdn_grid -name sram_upright -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
    -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1
