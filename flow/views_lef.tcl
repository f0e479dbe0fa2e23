# ==============================================================================
# views_lef.tcl
# Abstract LEF of tgen with the keep-out left open
# ==============================================================================

set database $::env(VIEWS_DATABASE)
set out      $::env(VIEWS_OUT)
set metals   {Metal1 Metal2 Metal3 Metal4 Metal5}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The floorplan obstructs the monitor's square on every metal up to Metal5.
# It must meet the die's north-east corner on each of them.
set square {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    dict set square [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set corners [lsort -unique [dict values $square]]
if {[lsort [dict keys $square]] ne $metals || [llength $corners] != 1} {
    puts "Error: no keep-out square common to $metals at the north-east corner ($square)"
    exit 1
}
lassign [lindex $corners 0] keep_x keep_y

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# OpenROAD's abstract gives the signal pins on their edges and the supply
# straps on TopMetal1. Its obstructions are replaced below.
write_abstract_lef $out/tgen.lef.pins
set handle [open $out/tgen.lef.pins]
set text [read $handle]
close $handle
file delete $out/tgen.lef.pins

set start [string first "\n  OBS\n" $text]
set end   [string first "\nEND tgen\n" $text]
if {$start < 0 || $end < $start} {
    puts "Error: no obstruction section in the abstract"
    exit 1
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Metal1 to Metal5 are blocked over the die less the keep-out, as a south band
# under it and a block west of it. The OVERLAP layer gives placers the same
# L-shaped outline. TopMetal1 holds only the straps, which are pins.
proc um {value} { return [format %.3f [expr {double($value) / $::units}]] }
set rects [list \
    "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um $keep_y]" \
    "[um [$die xMin]] [um $keep_y] [um $keep_x] [um [$die yMax]]"]
set obs [list "  OBS"]
foreach layer [concat $metals OVERLAP] {
    lappend obs "    LAYER $layer ;"
    foreach rect $rects { lappend obs "      RECT $rect ;" }
}
lappend obs "  END"

set handle [open $out/tgen.lef.new w]
puts -nonewline $handle [string range $text 0 $start]
puts -nonewline $handle [join $obs \n]
puts -nonewline $handle [string range $text $end end]
close $handle
file rename -force $out/tgen.lef.new $out/tgen.lef
puts "keep-out [um $keep_x] [um $keep_y] [um [$die xMax]] [um [$die yMax]] um left open on $metals"
