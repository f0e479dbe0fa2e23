# ==============================================================================
# clock_tree.tcl
# clk_core branches brought to one insertion delay
# ==============================================================================

# The tree builder balances the gated branches with chains of its largest
# buffer ahead of the gates, up to 1.2 ns of them in front of the shortest
# branches, and still leaves the branches 0.6 ns apart (run r19). Its delay
# buffers go, and every branch is then padded to the latest one: a gated
# branch at its gate's clock pin, and registers whose leaf still arrives early
# at their leaf net.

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

proc tgen_tree_update {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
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

# ------------------------------------------------------------------------------
# Tree builder's delay buffers
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] && ![string match */delaybuf_* [$inst getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "clock_tree: $removed delay buffers of the tree builder removed"
tgen_tree_update

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets, and a net above it gets
# a level more for some of its loads after the balance unless it is split
# first. The builder leaves such nets (the clk_cfg root had 32 branches in
# run r11), and so does removing its delay chains. The loads of such a net
# are split by position into groups of 8, each behind a buffer of the
# driver's kind.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [tgen_tree_driver $net]
    if {$driver eq ""} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm] }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set master [[[$driver getInst] getMaster] getName]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set pins {}
        set x 0
        set y 0
        foreach load $group {
            set iterm [lindex $load 1]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lassign [$iterm getAvgXY] found px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [llength $group]
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
            -buffer_name tgen_clock_split_$split -net_name tgen_clock_split_net
        incr split
    }
}
puts "clock_tree: $split buffers split clock nets above a fanout of 8"
tgen_tree_update

# ------------------------------------------------------------------------------
# Buffer sizes
# ------------------------------------------------------------------------------

# Each leaf buffer takes the smallest size whose output slew stays within
# the typical-corner limit at its load, less room for the wire and the
# input slew: 100 ps of the 150 ps bar (kit Liberty, 0.1 ns input slew).
# Buffers that drive other buffers keep the builder's sg13g2_buf_16, which
# the trunk's long wires need.
set tgen_tree_sizes {
    sg13g2_buf_2  44e-15
    sg13g2_buf_4  85e-15
    sg13g2_buf_8  176e-15
    sg13g2_buf_16 1
}
set scale [expr {1.0 + $::env(TGEN_CLOCK_LOAD_MARGIN) / 100.0}]
set db [ord::get_db]
set resized {}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set inner 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set inner 1 }
        }
        if {$inner} continue
        set load [expr {[[get_nets [$output getName]] capacitance [sta::cmd_scene] max] * $scale}]
        foreach {size limit} $tgen_tree_sizes {
            if {$load <= $limit} break
        }
        if {$size ne $master} {
            $inst swapMaster [$db findMaster $size]
            dict incr resized "$master>$size"
        }
    }
    tgen_tree_update
}
puts "clock_tree: buffers resized to their loads: $resized"

# ------------------------------------------------------------------------------
# Gate level
# ------------------------------------------------------------------------------

# The builder hangs every gate on a leaf of the register tree, so the deepest
# branches (the IFFT lanes and the OLA product) set the insertion of all the
# others. The latest gate moves up its branch, one buffer at a time, until the
# latest branch meets the target or its gate can rise no further, because the
# parent net already drives the fanout limit or is the clock port's.
set target_insertion $::env(TGEN_CLOCK_TARGET)
set stuck {}
for {set step 0} {$step < 60} {incr step} {
    set latest ""
    set latest_mean 0.0
    dict for {branch sinks} [tgen_tree_branches] {
        if {$branch eq "ungated" || $branch in $stuck} continue
        set mean [tgen_tree_mean $sinks]
        if {$mean > $latest_mean} { set latest $branch; set latest_mean $mean }
    }
    if {$latest eq "" || $latest_mean <= $target_insertion} break

    set clock  [[$block findInst $latest] findITerm CLK]
    set net    [$clock getNet]
    set driver [tgen_tree_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend stuck $latest
        continue
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 >= 8 || [llength [$parent getBTerms]]} {
        lappend stuck $latest
        continue
    }
    puts [format "clock_tree: %s at %.3f ns rises above %s" $latest $latest_mean [$buffer getName]]
    $clock disconnect
    $clock connect $parent
    if {[llength [$net getITerms]] == 1} {
        [$buffer findITerm A] disconnect
        $driver disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    tgen_tree_update
}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# The target is the latest gated branch's mean, up to the cap. A branch whose
# gate could not rise stays above it, so that one late branch does not raise
# the insertion of every other one (run r27: 1.977 ns). A pad goes in where
# a branch or a leaf is early by more than the tolerance, in rounds, since
# each pad moves the branches that share its net.
set tolerance $::env(TGEN_CLOCK_TOLERANCE)
set branches [tgen_tree_branches]
set target 0.0
dict for {branch sinks} $branches {
    set mean [tgen_tree_mean $sinks]
    puts [format "clock_tree: %-44s %4d registers, mean %.3f ns" $branch [llength $sinks] $mean]
    if {$branch ne "ungated"} { set target [expr {max($target, $mean)}] }
}
set target [expr {min($target, $::env(TGEN_CLOCK_CAP))}]
puts [format "clock_tree: target insertion %.3f ns at the slow corner" $target]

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
            -buffer_name tgen_tree_pad_$pads -net_name tgen_tree_pad_net
        incr pads
        incr added
    }
    if {$added} {
        tgen_tree_update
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
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name tgen_tree_pad_$pads -net_name tgen_tree_pad_net
        incr pads
        incr leaf_added
    }
    if {$leaf_added} {
        tgen_tree_update
        set branches [tgen_tree_branches]
    }

    puts "clock_tree: round $round, $added gate pads, $leaf_added leaf pads"
    if {$added + $leaf_added == 0} break
}

set late {}
dict for {branch sinks} $branches {
    foreach sink $sinks { lappend late [lindex $sink 1] }
}
puts [format "clock_tree: %d pads, register arrival %.3f to %.3f ns, mean %.3f ns" $pads \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
