# ==============================================================================
# clock_pads.tcl
# clk_core branches, arrivals and balance pads
# ==============================================================================

proc tgen_tree_is_gate {inst} { return [string match *lgcp* [[$inst getMaster] getName]] }

proc tgen_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Latest arrival of clk_core's rising edge at a pin, slow corner
proc tgen_tree_late {pin} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk_core \^ \(clock prop\)} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
    return $found
}

# Registers of clk_core by branch: the clock gate above them, or "ungated"
proc tgen_tree_branches {} {
    set branches {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [tgen_tree_is_gate $inst]} continue
        set late [tgen_tree_late $pin]
        if {$late eq ""} continue
        set branch ungated
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver [tgen_tree_driver $net]
            if {$driver eq ""} break
            set above [$driver getInst]
            if {[tgen_tree_is_gate $above]} { set branch [$above getName]; break }
            set net [[$above findITerm A] getNet]
        }
        dict lappend branches $branch [list $inst $late]
    }
    return $branches
}

proc tgen_tree_mean {sinks} {
    return [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
}

# Delay cells by slow-corner delay into a light load (kit Liberty, 0.1 ns
# input slew, about 5 fF), longest first
set ::tgen_tree_pads {
    sg13g2_dlygate4sd3_1 0.60
    sg13g2_dlygate4sd2_1 0.32
    sg13g2_dlygate4sd1_1 0.24
    sg13g2_buf_1         0.13
}

# The longest pad that passes the target by no more than half the shortest
# pad, so that a pad never leaves a branch later than it found it early. The
# rest of a gap is closed in the next round.
set ::tgen_tree_overshoot 0.065

proc tgen_tree_pad_cell {gap} {
    foreach {cell delay} $::tgen_tree_pads {
        if {$delay <= $gap + $::tgen_tree_overshoot} { return $cell }
    }
    return ""
}

# Pads every branch to the target: a gated branch at its gate's clock pin,
# and registers whose leaf still arrives early at the leaf. Returns the
# branches as timed after the last round.
proc tgen_tree_balance {target tolerance prefix update stage} {
    set block [ord::get_db_block]
    set branches [tgen_tree_branches]
    set pads 0
    for {set round 0} {$round < 6} {incr round} {
        set added 0

        # Gated branches at the gate's clock pin
        dict for {branch sinks} $branches {
            if {$branch eq "ungated"} continue
            set gap [expr {$target - [tgen_tree_mean $sinks]}]
            if {$gap <= $tolerance} continue
            set cell [tgen_tree_pad_cell $gap]
            if {$cell eq ""} continue
            insert_buffer -buffer_cell $cell -load_pins [get_pins $branch/CLK] \
                -buffer_name ${prefix}$pads -net_name ${prefix}net
            incr pads
            incr added
        }
        if {$added} {
            {*}$update
            set branches [tgen_tree_branches]
        }

        # Leaves whose registers still arrive early
        set leaves {}
        dict for {branch sinks} $branches {
            foreach sink $sinks {
                lassign $sink inst late
                dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $sink
            }
        }
        set leaf_added 0
        dict for {name sinks} $leaves {
            set gap [expr {$target - [tgen_tree_mean $sinks]}]
            if {$gap <= $tolerance} continue
            set cell [tgen_tree_pad_cell $gap]
            if {$cell eq ""} continue
            set net    [$block findNet $name]
            set driver [tgen_tree_driver $net]
            set loads  [lmap sink $sinks { get_pins [[lindex $sink 0] getName]/CLK }]
            set others [expr {[llength [$net getITerms]] - 1 - [llength $sinks]}]
            # A leaf buffer that drives only these registers is padded at its
            # input, where the pad sees one light load.
            if {$others == 0 && $driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set loads [get_pins [[$driver getInst] getName]/A]
            } elseif {[llength $sinks] > 1} {
                set cell sg13g2_buf_2
            }
            insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${prefix}$pads -net_name ${prefix}net
            incr pads
            incr leaf_added
        }
        if {$leaf_added} {
            {*}$update
            set branches [tgen_tree_branches]
        }

        puts "$stage: round $round, $added gate pads, $leaf_added leaf pads"
        if {$added + $leaf_added == 0} break
    }
    set late {}
    dict for {branch sinks} $branches {
        foreach sink $sinks { lappend late [lindex $sink 1] }
    }
    puts [format "%s: %d pads, register arrival %.3f to %.3f ns, mean %.3f ns" $stage $pads \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
    return $branches
}
