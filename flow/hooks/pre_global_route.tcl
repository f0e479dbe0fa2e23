# ==============================================================================
# pre_global_route.tcl
# Routing margins, SRAM twin, clock wiring rules and antenna diodes
# ==============================================================================

# Set here rather than in FASTROUTE_TCL, since the placer reads the floorplan's
# margins and would inflate cells by them. A crowded Metal2 slows detailed
# routing most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ------------------------------------------------------------------------------
# SRAM twin
# ------------------------------------------------------------------------------

source $::env(TGEN_FLOW)/sram_twin.tcl
tgen_sram_twin_in

# ------------------------------------------------------------------------------
# SRAM input hold margin
# ------------------------------------------------------------------------------

# The SRAM's input hold, about 0.96 ns at the slow corner, read up to 0.39 ns
# worse on the extracted route than at global routing (run r10: -0.473 ns at
# u_tail A_DIN against -0.081 ns). The repair at global routing therefore
# holds the SRAM inputs to 0.25 ns more hold uncertainty than the SDC's
# 0.05 ns. With 0.5 ns its delay cells cost u_y0 A_DIN 0.64 ns of setup at
# sign-off (run r11). post_global_route.tcl removes it before the
# constraints are written.
set_clock_uncertainty -hold 0.30 [get_pins -hierarchical */u_macro/A_CLK]

# ------------------------------------------------------------------------------
# Clock wiring rules
# ------------------------------------------------------------------------------

# The tree gives its trunk nets double spacing. Where such a net meets a full
# region, the global router charges it far above the capacity and lifts the
# rule one net per round of 30 iterations, so every rule is lifted at once.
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
