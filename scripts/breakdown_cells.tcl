# ==============================================================================
# breakdown_cells.tcl
# Placed instances of a tgen database with master and area
# ==============================================================================

set database $::env(BREAKDOWN_DATABASE)
set out      $::env(BREAKDOWN_WORK)

if {![file readable $database]} {
    puts "FAIL  missing database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A clock output is one whose net the clock tree builder marked CLOCK.
set table [open [file join $out cells.tsv] w]
puts $table "instance\tmaster\ttype\tarea_um2\tplaced\tclock_output"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    puts $table [join [list [$inst getName] [$master getName] [$master getType] [format %.4f $area] \
        [$inst getPlacementStatus] $clock] \t]
    incr count
}
close $table
puts "INSTANCES $count"
puts "breakdown cells complete"
