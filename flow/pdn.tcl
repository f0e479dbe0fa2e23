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
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 bars: VSS! over the full height, VDD!
# over the lower 38.8 um and VDDARRAY! over the upper 18.9 um in R0. Metal5
# straps every 8 um, alternating, land on all three in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
