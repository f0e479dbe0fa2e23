# ==============================================================================
# post_floorplan.tcl
# Scan flops and the generated floorplan
# ==============================================================================

# Scan twins
# scan_replace crashes once the power grid exists, so it runs before pdngen.
scan_replace

set plain {}
set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} { lappend plain [$inst getName] }
    if {[string match sg13g2_sdf* $master]} { incr scan_count }
}
if {[llength $plain]} {
    error "[llength $plain] flip-flops have no scan twin, first [lindex $plain 0]"
}
puts "post_floorplan: $scan_count scan flip-flops"

# Floorplan
source $::env(TGEN_FLOORPLAN_TCL)
