# ==============================================================================
# spare_trial.tcl
# One spare group in a placed database
# ==============================================================================

read_db $::env(TGEN_DATABASE)
source $::env(TGEN_FLOW)/spare_cells.tcl

set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set target [lmap value $::env(TGEN_SPARE_TRIAL_AT) {expr {round($value * $dbu)}}]
set box    [tgen_spare_group 0 $target [tgen_spare_obstacles [expr {$::env(TGEN_SPARE_SRAM_MARGIN) * $dbu}]] \
                [expr {$::env(TGEN_SPARE_SEARCH) * $dbu}]]
tgen_spare_protect
puts "spare_trial: spare_g00 at [lmap value $box {expr {$value / double($dbu)}}]"

# The group lands on placed cells, which move aside.
detailed_placement
check_placement -verbose
write_db $::env(TGEN_TRIAL_DATABASE)
