# ==============================================================================
# eco_patch.tcl
# Counter clear fix wired from spare_g45 cells
# ==============================================================================

# openroad flow/eco_patch.tcl with TGEN_ECO_BASE (release 1.5's 6_final.odb),
# TGEN_ECO_GROUP (spare_g45), TGEN_ECO_PATCH and TGEN_ECO_DEF (the patched
# database and its DEF) and TGEN_ECO_NETS (the list of nets to route). Each clear flip-flop of the
# register block takes NOR(INV(old next state), NAND(wstrb[0], wdata[0])).

read_db $::env(TGEN_ECO_BASE)
set block [ord::get_db_block]
set group $::env(TGEN_ECO_GROUP)

proc fail {text} {
    puts "eco_patch: $text"
    exit 1
}

# ------------------------------------------------------------------------------
# Spare cells of the group
# ------------------------------------------------------------------------------

proc spares {block pattern count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    if {[llength $found] < $count} {
        fail "$pattern matches [llength $found] cells, $count needed"
    }
    return [lrange $found 0 [expr {$count - 1}]]
}

set nand [lindex [spares $block ${group}_nand2_* 1] 0]
lassign [spares $block ${group}_inv_* 2] inv_underrun inv_saturation
lassign [spares $block ${group}_nor2_* 2] nor_underrun nor_saturation

# Each input must still be on a tie of the group, as the spare check requires.
set tie_nets {}
foreach inst [list $nand $inv_underrun $inv_saturation $nor_underrun $nor_saturation] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match ${group}_lo_* [$net getName]]} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie of $group"
        }
        dict set tie_nets [$net getName] 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            fail "[$inst getName] output is not open"
        }
    }
}

# ------------------------------------------------------------------------------
# Clear flip-flops and their old next state
# ------------------------------------------------------------------------------

proc clear_flop {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "u_regs/${name}\$*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "u_regs/$name matches [llength $found] flip-flops"
    }
    return [lindex $found 0]
}

set flop_underrun  [clear_flop $block clear_underrun]
set flop_saturation [clear_flop $block clear_saturation]
set old_underrun   [[$flop_underrun findITerm D] getNet]
set old_saturation [[$flop_saturation findITerm D] getNet]

# ------------------------------------------------------------------------------
# Port taps
# ------------------------------------------------------------------------------

# A port net is followed through its input buffer and any buffer or delay
# cell in series, so the new gate sees the same hold delay as the register
# block's own loads.
proc port_tap {block port} {
    set net [[$block findBTerm $port] getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} break
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} break
        puts "eco_patch: $port passes [$inst getName] ($master)"
        set net $next
    }
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    puts "eco_patch: $port tapped on [$net getName], loads [join $names {, }]"
    return $net
}

set strobe [port_tap $block {s_axi_wstrb[0]}]
set data   [port_tap $block {s_axi_wdata[0]}]

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# The spares and their tie nets are do-not-touch, which also bars odb from
# changing their connections.
foreach inst [list $nand $inv_underrun $inv_saturation $nor_underrun $nor_saturation] {
    $inst setDoNotTouch 0
}
foreach name [dict keys $tie_nets] {
    [$block findNet $name] setDoNotTouch 0
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_net {block name} {
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

set enable_n [new_net $block eco_clear_enable_n]
rewire $nand A $strobe
rewire $nand B $data
rewire $nand Y $enable_n

foreach kind {underrun saturation} {
    set inv  [set inv_$kind]
    set nor  [set nor_$kind]
    set flop [set flop_$kind]
    set term_n [new_net $block eco_${kind}_term_n]
    set next   [new_net $block eco_${kind}_next]
    rewire $inv A [set old_$kind]
    rewire $inv Y $term_n
    rewire $nor A $term_n
    rewire $nor B $enable_n
    rewire $nor Y $next
    rewire $flop D $next
    puts "eco_patch: [$flop getName] D from [$nor getName], old term [[set old_$kind] getName] into [$inv getName]"
}

foreach inst [list $nand $inv_underrun $inv_saturation $nor_underrun $nor_saturation] {
    $inst setDoNotTouch 1
}
foreach name [dict keys $tie_nets] {
    [$block findNet $name] setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again; the tie
# nets keep their remaining pins.
set patch_nets [list $strobe $data $old_underrun $old_saturation $enable_n \
                    [$block findNet eco_underrun_term_n] [$block findNet eco_underrun_next] \
                    [$block findNet eco_saturation_term_n] [$block findNet eco_saturation_next]]
foreach name [lsort [dict keys $tie_nets]] {
    lappend patch_nets [$block findNet $name]
}

set handle [open $::env(TGEN_ECO_NETS) w]
foreach net $patch_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle [$net getName]
}
close $handle
puts "eco_patch: [llength $patch_nets] nets to route, listed in $::env(TGEN_ECO_NETS)"

write_db $::env(TGEN_ECO_PATCH)
write_def $::env(TGEN_ECO_DEF)
puts "eco_patch: wrote $::env(TGEN_ECO_PATCH) and its DEF"
