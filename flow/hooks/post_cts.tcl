# ==============================================================================
# post_cts.tcl
# Tree adjustments, port budgets against the tree, then repair
# ==============================================================================

# ORFS sources this file inside a proc, so the procs below share state only
# through arguments.

proc tgen_is_sram {inst} { return [[$inst getMaster] isBlock] }

proc tgen_is_clock_gate {inst} { return [string match *lgcp* [[$inst getMaster] getName]] }

# Arrival of a clock's rising source edge at a pin, in ns, at one corner.
proc tgen_arrival {pin corner side {clock clk_core}} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at source]} continue
        if {$at ne $corner || $source ne $clock} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Register clock pins of each clock, sorted once, since every arrival
# lookup walks the pin's paths.
proc tgen_register_pins {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[tgen_is_sram $inst] || [tgen_is_clock_gate $inst]} continue
        foreach clock {clk_core clk_cfg} {
            if {[tgen_arrival $pin slow max $clock] ne ""} { dict lappend found $clock $pin }
        }
    }
    return $found
}

proc tgen_mean_latency {pins clock corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + ([tgen_arrival $pin $corner min $clock] + [tgen_arrival $pin $corner max $clock]) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}

proc tgen_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Timing of the built tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

source $::env(TGEN_FLOW)/clock_tree.tcl

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

# The tree balances the SRAMs with the registers, so the read data launches
# up to 0.5 ns after its capture registers are clocked. Each SRAM clock pin
# moves up its branch, one buffer at a time, until its lead reaches the low
# end of its window at the slow corner and 0.03 ns at the fast one. A branch
# whose parent already drives the fanout limit stays.
source $::env(TGEN_FLOW)/sram_leads.tcl
set windows [tgen_sram_windows]
set pending [tgen_sram_captures post_cts]
for {set step 0} {$step < 8 && [dict size $pending]} {incr step} {
    dict for {inst capture} $pending {
        set name  [$inst getName]
        set short 0
        set least [dict create slow [lindex [dict get $windows [lindex [split $name /] 0]] 0] fast 0.03]
        foreach corner {slow fast} {
            set lead [tgen_sram_lead $inst $capture $corner]
            puts [format "post_cts: %s %s lead %.3f ns" $name $corner $lead]
            if {$lead < [dict get $least $corner]} { set short 1 }
        }
        if {!$short} { dict unset pending $inst; continue }

        set clock  [$inst findITerm A_CLK]
        set net    [$clock getNet]
        set driver [tgen_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            dict unset pending $inst
            continue
        }
        set buffer [$driver getInst]
        set parent [[$buffer findITerm A] getNet]
        if {[llength [$parent getITerms]] - 1 >= 8} { dict unset pending $inst; continue }
        $clock disconnect
        $clock connect $parent
        if {[llength [$net getITerms]] == 1} {
            [$buffer findITerm A] disconnect
            $driver disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# A lead above the window comes off the setup of every SRAM input, the
# enables with their word-valid lookup among them. Once the branches are
# balanced the SRAMs sit near the root, so each such pin gets buffer stages
# of its own.
tgen_sram_pad_leads slow tgen_sram_clock_ {apply {{} { estimate_parasitics -placement; sta::worst_slack_cmd max }}} post_cts
dict for {inst capture} [tgen_sram_captures post_cts] {
    puts [format "post_cts: %s fast lead %.3f ns" [$inst getName] [tgen_sram_lead $inst $capture fast]]
}

# ------------------------------------------------------------------------------
# clk_cfg insertion delay
# ------------------------------------------------------------------------------

# clk_cfg has a short tree of its own, far ahead of clk_core. A chain of
# buffers at its port brings its mean register arrival to that of clk_core.
# The chain scales less than a loaded tree between the corners, so no count
# of stages matches both. Stages are added one at a time while the larger of
# the two corners' mismatches still falls.
set registers [tgen_register_pins]
set core_pins [dict get $registers clk_core]
set cfg_pins  [dict get $registers clk_cfg]
set core_mean [dict create slow [tgen_mean_latency $core_pins clk_core slow] fast [tgen_mean_latency $core_pins clk_core fast]]
set port      [$block findBTerm clk_cfg]
set location  [[lindex [$port getBPins] 0] getBBox]
set anchor    [list [expr {[$location xMin] / 1000.0}] 15.0]

proc tgen_cfg_mismatch {core_mean cfg_pins} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst 0.0
    foreach corner {slow fast} {
        set worst [expr {max($worst, abs([dict get $core_mean $corner] - [tgen_mean_latency $cfg_pins clk_cfg $corner]))}]
    }
    return $worst
}

# insert_buffer appends a number to the name that it is given.
proc tgen_cfg_stage {port anchor index} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$port getNet] getName]] \
        -location $anchor -buffer_name tgen_cfg_delay_$index -net_name tgen_cfg_delay_net]
    return [get_full_name $buffer]
}

# A stage that made the mismatch larger is taken out again.
set mismatch [tgen_cfg_mismatch $core_mean $cfg_pins]
set stages   0
while {$stages < 40} {
    set last [tgen_cfg_stage $port $anchor $stages]
    set next [tgen_cfg_mismatch $core_mean $cfg_pins]
    if {$next >= $mismatch} {
        # remove_buffers without a match would strip every buffer, the tree too
        if {[$block findInst $last] eq "NULL"} { error "post_cts: $last not found" }
        remove_buffers $last
        set mismatch [tgen_cfg_mismatch $core_mean $cfg_pins]
        break
    }
    set mismatch $next
    incr stages
}
puts [format "post_cts: %d clk_cfg delay stages, larger corner mismatch %.3f ns" $stages $mismatch]
foreach corner {slow fast} {
    puts [format "post_cts: %s mean register arrival clk_core %.3f ns, clk_cfg %.3f ns" $corner \
        [dict get $core_mean $corner] [tgen_mean_latency $cfg_pins clk_cfg $corner]]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints and repair
# ------------------------------------------------------------------------------

# ORFS has unset SDC_FILE by this stage, so the path comes in TGEN_SDC. The
# budgets count from the registers' mean clock arrival, which exists only now,
# and the SDC is read once the tree is final.
set ::clock_tree_built 1
source $::env(TGEN_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
