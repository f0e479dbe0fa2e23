# ==============================================================================
# scan_stitch.tcl
# Scan chains by location, with lockup latches between clocks
# ==============================================================================

# ORFS sources this file inside a proc, so the procs below share state only
# through arguments.

proc tgen_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc tgen_port_load_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    # buffer_ports leaves one buffer between an input and its loads
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc tgen_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [tgen_driver $net]
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
        }
        if {$next eq ""} { break }
        set net $next
    }
    return ""
}

proc tgen_output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes a tie cell or buffer that now drives nothing, and what fed only it.
proc tgen_prune_constant {inst} {
    while {$inst ne ""} {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
        }
        set upstream ""
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set net [$input getNet]
            $input disconnect
            set driver [tgen_driver $net]
            if {![llength [$net getITerms]] || ([llength [$net getITerms]] == 1 && $driver ne "")} {
                if {![llength [$net getBTerms]]} {
                    if {$driver ne ""} { set upstream [$driver getInst]; $driver disconnect }
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        set inst $upstream
    }
}

proc tgen_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $::env(TGEN_SCAN_CHAINS)
set stripe [expr {30 * [$block getDbUnitsPerMicron]}]

# ------------------------------------------------------------------------------
# Elements
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {![llength $flops]} { error "scan_stitch: no scan flip-flops" }

set domain [dict create]
foreach inst $flops {
    set root [tgen_clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
    dict set domain $inst $root
}

# A synchronizer group enters a chain whole, first stage first, so that no
# chain ends on a first stage and each stage feeds only the next one.
set grouped [dict create]
set elements {}
foreach pattern $::env(TGEN_SCAN_SYNCHRONIZERS) {
    set before [llength $elements]
    set members {}
    foreach inst $flops {
        if {[string match $pattern [$inst getName]] && ![dict exists $grouped $inst]} { lappend members $inst }
    }
    set by_d [dict create]
    foreach inst $members { dict set by_d [[$inst findITerm D] getNet] $inst }
    set fed {}
    foreach inst $members {
        set q [[$inst findITerm Q] getNet]
        if {$q ne "NULL" && [dict exists $by_d $q]} { lappend fed [dict get $by_d $q] }
    }
    foreach first $members {
        if {$first in $fed} continue
        set group [list $first]
        set inst $first
        while {1} {
            set q [[$inst findITerm Q] getNet]
            if {$q eq "NULL" || ![dict exists $by_d $q]} break
            set inst [dict get $by_d $q]
            if {$inst in $group} break
            lappend group $inst
        }
        foreach inst $group { dict set grouped $inst 1 }
        lappend elements $group
    }
    if {[llength $members] && [llength $elements] == $before} {
        error "scan_stitch: synchronizer stages $pattern form a loop"
    }
}
foreach inst $flops {
    if {![dict exists $grouped $inst]} { lappend elements [list $inst] }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Domains one after the other, so that each domain boundary costs one lockup
# latch. Within a domain, a serpentine over 30 um stripes.
set keyed {}
foreach element $elements {
    set first [lindex $element 0]
    lassign [$first getLocation] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list [dict get $domain $first] $row [expr {$row % 2 ? -$x : $x}] $element]
}
set ordered {}
foreach item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
}

# Chain lengths differ by one flip-flop at most. A group that would cross the
# end of a chain waits for the next single flip-flop to fill it.
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}
set members [lrepeat $chains {}]
set chain 0
set count 0
set waiting {}
set queue $ordered
while {[llength $queue] || [llength $waiting]} {
    set need [expr {[lindex $lengths $chain] - $count}]
    set element ""
    foreach candidate [concat $waiting $queue] {
        if {[llength $candidate] <= $need} { set element $candidate; break }
    }
    if {$element eq ""} { error "scan_stitch: cannot fill chain $chain with $need flip-flops" }
    set index [lsearch -exact $waiting $element]
    if {$index >= 0} {
        set waiting [lreplace $waiting $index $index]
    } else {
        while {[lindex $queue 0] ne $element} {
            lappend waiting [lindex $queue 0]
            set queue [lrange $queue 1 end]
        }
        set queue [lrange $queue 1 end]
    }
    lset members $chain [concat [lindex $members $chain] $element]
    incr count [llength $element]
    if {$count == [lindex $lengths $chain]} {
        incr chain
        set count 0
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set scan_en  [tgen_port_load_net $block scan_en]
set lockup   [$db findMaster $::env(TGEN_SCAN_LOCKUP)]
set tiehi    [$db findMaster sg13g2_tiehi]
set out_gate [$db findMaster sg13g2_and2_2]
set port_buffer [$db findMaster sg13g2_buf_4]
set latches  0
set report   {}

for {set chain 0} {$chain < $chains} {incr chain} {
    set source [tgen_port_load_net $block "scan_in\[$chain\]"]
    set bterm  [$block findBTerm "scan_in\[$chain\]"]

    # A scan input without loads in the netlist has no port buffer yet.
    if {$source eq [$bterm getNet]} {
        set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect $source
        set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm X] connect $source
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
    }
    set previous ""
    lappend report "chain $chain: [llength [lindex $members $chain]] flip-flops"
    foreach inst [lindex $members $chain] {
        if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
            # Lockup latch, open while the launching clock is low
            set name "scan_lockup_$latches"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie   [odb::dbInst_create $block $tiehi "${name}_tie"]
            set high  [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $source
            set source [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $source
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous getLocation]
                $cell setPlacementStatus PLACED
            }
            lappend report "  lockup [$latch getName] [dict get $domain $previous] -> [dict get $domain $inst]"
            incr latches
        }
        tgen_connect [$inst findITerm SCD] $source
        tgen_connect [$inst findITerm SCE] $scan_en
        lappend report "  [dict get $domain $inst] [$inst getName]"
        set source [tgen_output_net $block $inst Q]
        set previous $inst
    }

    # The scan output is gated by scan_en, and its constant driver goes. A
    # chain can end on a data flip-flop without a reset, which would leave
    # scan_out unknown after reset in functional mode.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    set driver [tgen_driver $old]
    set others [expr {[llength [$old getITerms]] - ($driver ne "") + [llength [$old getBTerms]] - 1}]
    if {$others > 0} {
        $bterm disconnect
        set out [odb::dbNet_create $block "scan_out_$chain"]
        $bterm connect $out
    } else {
        set out $old
        if {$driver ne ""} {
            set dead [$driver getInst]
            $driver disconnect
            tgen_prune_constant $dead
        }
    }
    set cell [odb::dbInst_create $block $out_gate "scan_out_gate_$chain"]
    [$cell findITerm A] connect $source
    [$cell findITerm B] connect $scan_en
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$cell findITerm X] connect $gated
    $cell setLocation {*}[$previous getLocation]
    $cell setPlacementStatus PLACED

    # Port buffer, as at every other output
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $out
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

}

global_connect

set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $handle [join $report \n]
close $handle
puts "scan_stitch: $total flip-flops in $chains chains of [lsort -integer -unique $lengths], $latches lockup latches"
