# ==============================================================================
# pre_global_route.tcl
# Routing margins, SRAM band buffers and SRAM antenna diodes
# ==============================================================================

# Set here rather than in FASTROUTE_TCL, since the placer reads the floorplan's
# margins and would inflate cells by them. Metal3 keeps more of its tracks,
# since the detours round the SRAM bands run east along the gaps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ------------------------------------------------------------------------------
# Clock wiring rules
# ------------------------------------------------------------------------------

# The tree gives its trunk nets double spacing. Where such a net crosses an
# SRAM band, the global router charges it far above the capacity and then
# lifts the rule one net per round of 30 iterations, so every rule is lifted
# here at once.
set block [ord::get_db_block]
set lifted 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr lifted
    }
}
puts "pre_global_route: non-default rule lifted from $lifted clock nets"

# ------------------------------------------------------------------------------
# SRAM band crossings
# ------------------------------------------------------------------------------

# The SRAMs block Metal2 to Metal4 over their whole area, so a net cannot
# cross a band of them upright. The global router joins pins two at a time
# and searches near the box of each pair, so two pins on either side of a
# band, both west of its east end, are never joined round that end. Where a
# net has such pins, a buffer just beyond the east end drives those on the
# side away from the driver (for a driver beyond the end, the smaller side),
# so that every pair contains its detour. Clock nets that the tree laid
# across a band get a clock buffer the same way, and their branch is later
# by its delay. The buffers spread over 250 um east of the band, since the
# upright part of each detour stays between the band's end and its buffer,
# and sit just past the band on the far side, so that no wire runs along
# the band to reach them. The long wire needs a buffer anyway.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box yMin] [$box yMax] [$box xMax]]
    }
}
set bands {}
foreach box [lsort -integer -index 0 $boxes] {
    lassign $box low high east
    if {[llength $bands] && $low - [lindex $bands end 1] < 20 * $units} {
        lassign [lindex $bands end] first last reach
        lset bands end [list $first [expr {max($last, $high)}] [expr {max($reach, $east)}]]
    } else {
        lappend bands $box
    }
}

proc tgen_pin_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

set crossings 0
foreach band $bands {
    lassign $band low high east
    set middle [expr {($low + $high) / 2}]
    set slot 0
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type ni {SIGNAL CLOCK} || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set driver ""
        set below {}
        set above {}
        foreach iterm [$net getITerms] {
            lassign [tgen_pin_position $iterm] x y
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set side [expr {$y < $middle}]
                set outside [expr {$x > $east}]
                continue
            }
            if {$x > $east} continue
            if {$y < $middle} { lappend below $iterm } else { lappend above $iterm }
        }
        if {$driver eq ""} continue
        if {$outside} {
            if {![llength $below] || ![llength $above]} continue
            set side [expr {[llength $below] >= [llength $above]}]
        }
        set far [expr {$side ? $above : $below}]
        if {![llength $far]} continue

        set name "sram_band_buf_$crossings"
        set cell [odb::dbInst_create $block [expr {$type eq "CLOCK" ? $clock_buffer : $buffer}] $name]
        set out  [odb::dbNet_create $block "sram_band_net_$crossings"]
        $out setSigType $type
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $out
        }
        set x [expr {$east + (6 + 10 * ($slot % 25)) * $units}]
        set rise [expr {(4 + 4 * (($slot / 25) % 10)) * $units}]
        set y [expr {$side ? $high + $rise : $low - $rise}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr slot
        incr crossings
    }
}
puts "pre_global_route: $crossings nets buffered beyond the east end of an SRAM band"

# ------------------------------------------------------------------------------
# SRAM antenna diodes
# ------------------------------------------------------------------------------

# The SRAM abstract has no antenna values, so check_antennas cannot see a net
# that crosses its edge. A diode goes beside every SRAM input and beside every
# gate that an SRAM output drives, ahead of routing, so that both ends of such
# a net are protected whatever layer joins them.
set diode   [[ord::get_db] findMaster sg13g2_antennanp]
set diodes  0

proc tgen_add_diode {block diode net x y} {
    set name "sram_antenna_[$net getId]_[incr ::tgen_diode_index]"
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set ::tgen_diode_index 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [$sram getLocation] x y }
            tgen_add_diode $block $diode $net $x $y
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode} continue
                lassign [[$load getInst] getLocation] x y
                tgen_add_diode $block $diode $net $x $y
                incr diodes
            }
        }
    }
}
puts "pre_global_route: $diodes antenna diodes at SRAM pins and loads"

global_connect
detailed_placement
check_placement -verbose
