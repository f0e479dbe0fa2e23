# ==============================================================================
# eco_round.tcl
# Post-route repair of one mode on extracted parasitics
# ==============================================================================

# Run by flow/eco.tcl once for each mode, with TGEN_ECO_MODE, TGEN_ECO_INPUT,
# TGEN_ECO_OUTPUT and TGEN_SPEF_DIR holding the slow and fast SPEF of the
# input database (flow/extract.tcl).

set kit     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views   $::env(TGEN_BUILD)/views
set sram    RM_IHPSG13_1P_64x64_c2_bm_bist
set reports $::env(REPORTS_DIR)
set mode    $::env(TGEN_ECO_MODE)

# ------------------------------------------------------------------------------
# Database, parasitics and constraints
# ------------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/${sram}_fast_1p32V_m55C.lib
read_db $::env(TGEN_ECO_INPUT)

foreach corner {slow fast} {
    read_spef -corner $corner $::env(TGEN_SPEF_DIR)/tgen_$corner.spef
}

# The mode's SDC as sign-off reads it
unset -nocomplain ::env(TGEN_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TGEN_ROOT)/constraints/tgen_$mode.sdc
source $kit/setRC.tcl

source $::env(TGEN_FLOW)/stage_report.tcl
tgen_stage_report eco_${mode}_before
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/eco_${mode}_before_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 > $reports/eco_${mode}_before_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${mode}_before_electrical.rpt

# ------------------------------------------------------------------------------
# State before repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc tgen_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [tgen_net_pins $net]
    if {[$net getWire] ne "NULL"} { incr wired }
}
puts "eco $mode: [dict size $before_nets] signal nets, $wired with wires"


# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source $::env(TGEN_FLOW)/sram_twin.tcl
tgen_sram_twin_in

global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock leaves over the slew limit
# ------------------------------------------------------------------------------

# Sign-off holds clock pins to 150 ps at the typical corner, which the flow
# does not load, and the repairs leave clock nets alone. A sg13g2_buf_2 pad
# of the tree ended 290 um from one of its three registers, which the
# repairs had moved, and gave 274 ps at the slow corner and 163 ps at the
# typical one (run r23). A clock driver whose registers see more than
# 0.22 ns at the slow corner, about 130 ps typical, takes the next size. It
# runs ahead of the balance, which then measures the sized drivers, and
# again after it on the balance's own pads only.
proc tgen_eco_size_clock_drivers {pattern} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    set left {}
    for {set round 0} {$round < 3} {incr round} {
        set drivers {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property $pin slew_max] <= 0.22} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[$iterm isOutputSignal] && [string match $pattern $name]} { dict set drivers $name [$iterm getInst] }
            }
        }
        dict for {name inst} $drivers {
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $sizes] - 1} {
                if {$name ni $left} { lappend left $name }
                dict unset drivers $name
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            incr resized
        }
        if {![dict size $drivers]} break
        sta::worst_slack_cmd max
    }
    foreach name $left {
        puts "eco: clock driver $name ([[[ord::get_db_block] findInst $name] getMaster] getName]) over the slew limit, left as it is"
    }
    puts "eco: $resized clock drivers matching $pattern resized for slew, [llength $left] left"
}

if {$mode eq "func"} {
    tgen_eco_size_clock_drivers *
}

# ------------------------------------------------------------------------------
# clk_cfg delay chain
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    source $::env(TGEN_FLOW)/clock_balance.tcl
    tgen_balance_core_branches $::env(TGEN_ECO_CLOCK_TOLERANCE) $::env(TGEN_ECO_CLOCK_CAP)
    tgen_balance_launch_guard tgen_route_pad_ $::env(TGEN_ECO_SETUP_MARGIN) $::env(TGEN_ECO_SPREAD_BAR)

    # Branch pads delay the capture registers and not the SRAMs, so the
    # leads grow (0.32 to 0.54 ns in run r20). They go back into their windows.
    if {$::env(TGEN_CLOCK_ROUTE_STEPS)} {
        source $::env(TGEN_FLOW)/sram_leads.tcl
        tgen_sram_pad_leads slow tgen_route_sram_ {sta::worst_slack_cmd max} clock_balance
    }
    tgen_balance_cfg_chain $::env(TGEN_CLOCK_ROUTE_STEPS)
    tgen_eco_size_clock_drivers *tgen_route_*
}

# ------------------------------------------------------------------------------
# Rebuffer chains
# ------------------------------------------------------------------------------

# The repair at global route times on the router's estimate, which read
# about 0.5 ns pessimistic at 150 MHz (run r23), and strung chains of up to
# 48 single-fanout rebuffer cells on side paths, one of them into a scan
# input that then missed setup. Of a chain of four or more, every cell but
# the last goes, and the repair below times what is left.
if {$mode eq "func"} {
    set rebuffers {}
    foreach inst [$block getInsts] {
        if {[string match *rebuffer* [$inst getName]]} { dict set rebuffers [$inst getName] $inst }
    }
    set next {}
    set follows {}
    dict for {name inst} $rebuffers {
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                    lappend loads [[$load getInst] getName]
                }
            }
        }
        if {[llength $loads] == 1 && [dict exists $rebuffers [lindex $loads 0]]} {
            dict set next $name [lindex $loads 0]
            dict set follows [lindex $loads 0] 1
        }
    }
    set chained {}
    dict for {name inst} $rebuffers {
        if {[dict exists $follows $name]} continue
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]] && [llength $chain] <= [dict size $rebuffers]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        # The last cell keeps its fan-out buffered
        if {[llength $chain] >= 4} { lappend chained {*}[lrange $chain 0 end-1] }
    }
    source $::env(TGEN_FLOW)/buffer_drop.tcl
    foreach name $chained { tgen_drop_buffer [$block findInst $name] }
    puts "eco $mode: [llength $chained] chained rebuffer cells removed"
}

# ------------------------------------------------------------------------------
# SRAM pin buffers
# ------------------------------------------------------------------------------

# An SRAM pin over its slew or load limit at sign-off's extraction gets a
# buffer at the pin edge. repair_design alone cannot mend these: it times the
# nets that it splits by wire load, and a buffer that it leaves halfway along
# the wire kept u_tc1 A_DIN[36] over its limit (run r13, trial ECO).
proc tgen_edge_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set sram  [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {8 * $dbu}]
    set dx [expr {$x - ([$sram xMin] + [$sram xMax]) / 2.0}]
    set dy [expr {$y - ([$sram yMin] + [$sram yMax]) / 2.0}]
    if {abs($dx) / [$sram getDX] > abs($dy) / [$sram getDY]} {
        set x [expr {$dx > 0 ? [$sram xMax] + $step : [$sram xMin] - $step}]
    } else {
        set y [expr {$dy > 0 ? [$sram yMax] + $step : [$sram yMin] - $step}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The SRAM's input slew limit at the slow corner, and the SDC's load limit on
# its outputs
set slew_limit [tcl::mathfunc::min {*}[lmap {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [exec cat $views/${sram}_slow_1p08V_125C.lib]] { set value }]]
set load_limit 0.064e-12

set srams [get_cells -hierarchical */u_macro]
set slew_share [expr {1.0 - $::env(TGEN_ECO_SLEW_MARGIN) / 100.0}]
set load_share [expr {1.0 - $::env(TGEN_ECO_CAP_MARGIN) / 100.0}]
set pin_buffers 0
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {[string match *A_CLK [get_full_name $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[get_property $pin slew_max] > $slew_share * $slew_limit} {
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location [tgen_edge_location $pin] \
            -buffer_name tgen_sram_in_[incr pin_buffers]
    }
}
foreach pin [get_pins -of_objects $srams -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[sta::Net_capacitance $net [sta::cmd_scene] max] > $load_share * $load_limit} {
        insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [tgen_edge_location $pin] \
            -buffer_name tgen_sram_out_[incr pin_buffers]
    }
}
puts "eco $mode: $pin_buffers buffers at SRAM pin edges"

repair_design -slew_margin $::env(TGEN_ECO_SLEW_MARGIN) -cap_margin $::env(TGEN_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(TGEN_ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(TGEN_ECO_HOLD_MARGIN)

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} continue
    if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt
tgen_sram_twin_out

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

# A net is routed again when its pins changed, or when a cell on it was
# added, moved, resized or removed.
set touched_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
        dict set touched_insts $name 1
    }
}
set added   0
set changed 0
foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]]} continue
    incr added
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [tgen_net_pins $net]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched_insts [[$iterm getInst] getName]]} { set redo 1; break }
        }
    }
    if {$redo} {
        incr changed
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
}
puts "eco $mode: $added cells added, [dict size $touched_insts] cells new, moved or resized, $changed nets changed, $destroyed wires destroyed"

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# A round that changed nothing leaves the wiring as it is.
if {$changed} {
    set route_args [list -output_drc $reports/eco_${mode}_route_drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args

    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(TGEN_ECO_OUTPUT)
puts "eco $mode: wrote $::env(TGEN_ECO_OUTPUT)"
