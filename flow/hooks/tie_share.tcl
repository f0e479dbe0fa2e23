# ==============================================================================
# tie_share.tcl
# Tie cells shared among nearby tied pins
# ==============================================================================

# The floorplan's tie repair leaves one tie cell per tied pin, about 7,300 in
# all (run r13). Here the tied pins of each constant are grouped by position,
# each group keeps one tie cell at the center of its pins, and the freed cells
# go, ahead of a legalization of their own.
#
# SRAM pins are grouped per SRAM and at most four to a cell, so that the tie
# cell lands in the first row beside the pin edge and the short trunk along
# the edge passes few signal pins.

# ORFS sources this file inside a proc, so the proc below shares state only
# through arguments.

proc tgen_tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "tie_share: [$inst getName] has no output"
}

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set tie_fanout  8
set sram_fanout 4
set tie_span    [expr {40 * $dbu}]

# ------------------------------------------------------------------------------
# Tied pins
# ------------------------------------------------------------------------------

# Ties that drive a port or carry a do-not-touch stay as they are.
set pins  {}
set ties  {}
set cells [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $master] || [string match spare_* [$inst getName]]} continue
    dict incr cells $master
    set output [tgen_tie_output $inst]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch] || [$inst isDoNotTouch]} continue
    dict lappend ties $master $inst
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set load [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [$load getLocation] x y }
        set side [expr {[[$load getMaster] isBlock] ? [$load getName] : "core"}]
        dict lappend pins "$master $side" [list $x $y $iterm $inst]
    }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Pins are taken in order of x, then y. A group starts at the first free pin
# and adds the nearest free pins while the half perimeter of their bounding
# box stays within the span, so that no pin lies farther than half the span
# from the center. Pins are binned by the span to keep the search local.
set groups {}
dict for {key members} $pins {
    set limit [expr {[lindex $key 1] eq "core" ? $tie_fanout : $sram_fanout}]
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    set bins [dict create]
    set index 0
    foreach pin $members {
        lassign $pin x y
        dict lappend bins "[expr {$x / $tie_span}] [expr {$y / $tie_span}]" $index
        incr index
    }
    set taken [lrepeat [llength $members] 0]
    for {set seed 0} {$seed < [llength $members]} {incr seed} {
        if {[lindex $taken $seed]} continue
        lassign [lindex $members $seed] seed_x seed_y
        set column [expr {$seed_x / $tie_span}]
        set row    [expr {$seed_y / $tie_span}]
        set near {}
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set bin "[expr {$column + $dx}] [expr {$row + $dy}]"
                if {![dict exists $bins $bin]} continue
                foreach other [dict get $bins $bin] {
                    if {$other == $seed || [lindex $taken $other]} continue
                    lassign [lindex $members $other] x y
                    lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $other]
                }
            }
        }
        set group [list $seed]
        lset taken $seed 1
        set x_min $seed_x
        set x_max $seed_x
        set y_min $seed_y
        set y_max $seed_y
        foreach candidate [lsort -integer -index 0 $near] {
            if {[llength $group] >= $limit} break
            set other [lindex $candidate 1]
            lassign [lindex $members $other] x y
            set width  [expr {max($x_max, $x) - min($x_min, $x)}]
            set height [expr {max($y_max, $y) - min($y_min, $y)}]
            if {$width + $height > $tie_span} continue
            lappend group $other
            lset taken $other 1
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
        }
        set center [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
        lappend groups [list {*}$key $center [lmap member $group { lindex $members $member }]]
    }
}

# ------------------------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------------------------

# Each group keeps the free tie cell of its own pins nearest its center. A
# group whose tie cells all serve other groups, which happens where one tie
# already drove several pins, gets a new cell.
set kept  [dict create]
set added 0
foreach group $groups {
    lassign $group master side center members
    lassign $center x y

    set keeper ""
    set best   ""
    foreach pin $members {
        set inst [lindex $pin 3]
        if {[dict exists $kept $inst]} continue
        lassign [$inst getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set keeper $inst
            set best   $distance
        }
    }
    if {$keeper eq ""} {
        set keeper [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_share_$added"]
        [tgen_tie_output $keeper] connect [odb::dbNet_create $block "tie_share_net_$added"]
        incr added
    }
    dict set kept $keeper 1

    set net [[tgen_tie_output $keeper] getNet]
    foreach pin $members {
        set iterm [lindex $pin 2]
        if {[$iterm getNet] eq $net} continue
        $iterm disconnect
        $iterm connect $net
    }

    set cell [$keeper getMaster]
    $keeper setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $keeper setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Freed tie cells
# ------------------------------------------------------------------------------

set removed 0
dict for {master insts} $ties {
    foreach inst $insts {
        if {[dict exists $kept $inst]} continue
        set output [tgen_tie_output $inst]
        set net    [$output getNet]
        if {[llength [$net getITerms]] > 1} { error "tie_share: [$inst getName] still drives [$net getName]" }
        $output disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
    }
}

dict for {master before} $cells {
    set after 0
    set pins_tied 0
    foreach group $groups {
        if {[lindex $group 0] ne $master} continue
        incr after
        incr pins_tied [llength [lindex $group 3]]
    }
    set shared    [expr {[dict exists $ties $master] ? [llength [dict get $ties $master]] : 0}]
    set untouched [expr {$before - $shared}]
    puts "tie_share: $master $pins_tied pins, $before cells before, [expr {$after + $untouched}] after"
}
puts "tie_share: [llength $groups] groups, $removed cells removed, $added added"
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Legalization only. improve_placement moved the tie cells of the rotated
# SRAMs away from the pin edge, up to 47 um from their pins on the placement
# of run r13, so it does not run again.
detailed_placement
check_placement -verbose
