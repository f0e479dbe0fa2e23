# ==============================================================================
# clock_balance.tcl
# clk_cfg delay chain against clk_core, after routing
# ==============================================================================

# The chain at clk_cfg's pin is sized at the tree on placement estimates, and
# sign-off's extraction of r15's final database put clk_cfg's mean register
# insertion 0.244 ns after clk_core's at the slow corner (0.103 ns fast),
# where the tree had read 0.076 ns. The post-route repair sizes it again on
# the extracted parasitics: stages go, one at a time, while the larger of the
# two corners' mismatches falls.

proc tgen_clock_arrival {pin corner side clock} {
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

# Register clock pins of each clock, SRAMs and clock gates aside
proc tgen_clock_registers {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
        foreach clock {clk_core clk_cfg} {
            if {[tgen_clock_arrival $pin slow max $clock] ne ""} { dict lappend found $clock $pin }
        }
    }
    return $found
}

# clk_cfg's mean register insertion less clk_core's, at each corner
proc tgen_clock_mismatch {registers} {
    sta::worst_slack_cmd max
    set mismatch {}
    foreach corner {slow fast} {
        set mean {}
        foreach clock {clk_core clk_cfg} {
            set total 0.0
            set pins [dict get $registers $clock]
            foreach pin $pins {
                set total [expr {$total + ([tgen_clock_arrival $pin $corner min $clock] +
                                           [tgen_clock_arrival $pin $corner max $clock]) / 2.0}]
            }
            dict set mean $clock [expr {$total / [llength $pins]}]
        }
        dict set mismatch $corner [expr {[dict get $mean clk_cfg] - [dict get $mean clk_core]}]
    }
    return $mismatch
}

proc tgen_worst {mismatch} {
    return [expr {max(abs([dict get $mismatch slow]), abs([dict get $mismatch fast]))}]
}

# A stage's delay at each corner is the clock arrival at its output less
# that at its input, and it goes only if the larger mismatch then falls.
proc tgen_balance_cfg_chain {{add 0}} {
    source $::env(TGEN_FLOW)/buffer_drop.tcl
    set block     [ord::get_db_block]
    set registers [tgen_clock_registers]
    set mismatch  [tgen_clock_mismatch $registers]
    puts [format "clock_balance: clk_cfg after clk_core by %.3f ns slow, %.3f ns fast" \
        [dict get $mismatch slow] [dict get $mismatch fast]]
    set removed 0
    while 1 {
        set stages [lsort [lmap inst [$block getInsts] {
            if {[string match tgen_cfg_delay_* [$inst getName]]} { $inst getName } else continue
        }]]
        if {![llength $stages]} break
        set stage [lindex $stages end]
        set after {}
        foreach corner {slow fast} {
            set delay [expr {[tgen_clock_arrival [get_pins $stage/X] $corner max clk_cfg] -
                             [tgen_clock_arrival [get_pins $stage/A] $corner max clk_cfg]}]
            dict set after $corner [expr {[dict get $mismatch $corner] - $delay}]
        }
        if {[tgen_worst $after] >= [tgen_worst $mismatch]} break

        tgen_drop_buffer [$block findInst $stage]
        set mismatch [tgen_clock_mismatch $registers]
        incr removed
    }

    # The branch pads raise clk_core's insertion, so the chain can also come
    # out short. Stages of its own cell go back at the pin while the larger
    # mismatch falls, and the last one goes again if it did not.
    set added 0
    set port [$block findBTerm clk_cfg]
    set box  [$port getBBox]
    set unit [$block getDbUnitsPerMicron]
    set anchor [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] 15.0]
    while {$add && !$removed && $added < 4} {
        set stage [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$port getNet] getName]] \
            -location $anchor -buffer_name tgen_cfg_delay_route_$added -net_name tgen_cfg_delay_net]]
        set after [tgen_clock_mismatch $registers]
        if {[tgen_worst $after] >= [tgen_worst $mismatch]} {
            tgen_drop_buffer [$block findInst $stage]
            set mismatch [tgen_clock_mismatch $registers]
            break
        }
        set mismatch $after
        incr added
    }
    puts [format "clock_balance: %d stages removed, %d added, clk_cfg after clk_core by %.3f ns slow, %.3f ns fast" \
        $removed $added [dict get $mismatch slow] [dict get $mismatch fast]]
}


# ------------------------------------------------------------------------------
# clk_core branches on extracted parasitics
# ------------------------------------------------------------------------------

# The tree's pads were chosen on placement estimates, which read the clock
# wires with one resistance for every layer. On sign-off's extraction of run
# r19 the branch means then lay 0.38 ns apart (1.543 to 1.924 ns late at the
# slow corner, with derates), since branches with long trunk wires had read
# late and taken no pads. The same balance runs again on the extraction:
# every branch is padded towards the latest one.
proc tgen_balance_core_branches {tolerance cap} {
    source $::env(TGEN_FLOW)/clock_pads.tcl
    sta::worst_slack_cmd max
    set target 0.0
    dict for {branch sinks} [tgen_tree_branches] {
        if {$branch ne "ungated"} { set target [expr {max($target, [tgen_tree_mean $sinks])}] }
    }
    set target [expr {min($target, $cap)}]
    puts [format "clock_balance: clk_core target insertion %.3f ns at the slow corner" $target]
    tgen_tree_balance $target $tolerance tgen_route_pad_ {sta::worst_slack_cmd max} clock_balance
}

# ------------------------------------------------------------------------------
# Balance pads on failing launch paths
# ------------------------------------------------------------------------------

# A pad delays its registers as launch points as well as capture points, and
# the balance looks at arrivals alone. On the first candidate of release 1.4
# it raised u_lane0's product_sum registers from 1.70 to 1.97 ns, and their
# path into y1_im missed 150 MHz by 0.031 ns after the repair, which could
# only resize cells there (run r24). A pad of this balance on the clock path
# of a register that launches a path under the margin goes again, nearest
# the register first, where every register below it keeps its worst input
# slack above the pad's delay plus the margin and the clk_core register
# arrivals stay within the spread bar less the margin.
proc tgen_tree_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                  [string match *lgcp* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[tgen_tree_below [$out getNet]]
                }
            }
        } else {
            lappend found $inst
        }
    }
    return $found
}

proc tgen_pin_slack {inst direction} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
        if {[string match */CLK [get_full_name $pin]]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc tgen_balance_launch_guard {prefix margin bar} {
    source $::env(TGEN_FLOW)/buffer_drop.tcl
    set block [ord::get_db_block]
    set removed 0
    set kept {}
    for {set round 0} {$round < 100} {incr round} {
        sta::worst_slack_cmd max
        set arrivals {}
        dict for {branch sinks} [tgen_tree_branches] {
            foreach sink $sinks { lappend arrivals [lindex $sink 1] }
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set dropped 0
        foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $margin -sort_by_slack] {
            set start [sta::sta_to_db_pin [get_property $path startpoint]]
            if {$start eq "NULL" || [$start getInst] eq "NULL"} continue
            set clock [[$start getInst] findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set net [$clock getNet]
            for {set depth 0} {$depth < 40 && !$dropped} {incr depth} {
                set driver [tgen_tree_driver $net]
                if {$driver eq ""} break
                set pad [$driver getInst]
                set input [lindex [lmap iterm [$pad getITerms] {
                    if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} { set iterm } else continue
                }] 0]
                if {$input eq ""} break
                if {[string match *${prefix}* [$pad getName]] && [$pad getName] ni $kept} {
                    set delay [expr {[tgen_tree_late [get_pins [$pad getName]/[[$driver getMTerm] getName]]] -
                                     [tgen_tree_late [get_pins [$pad getName]/[[$input getMTerm] getName]]]}]
                    set fits 1
                    foreach inst [tgen_tree_below [$driver getNet]] {
                        if {[[$inst getMaster] isBlock]} { set fits 0; break }
                        set slack [tgen_pin_slack $inst input]
                        if {$slack ne "" && $slack < $delay + $margin} { set fits 0; break }
                        set clock_pin [get_pins -quiet [$inst getName]/CLK]
                        if {$clock_pin eq ""} continue
                        set late [tgen_tree_late $clock_pin]
                        if {$late ne "" && $late - $delay < $latest - ($bar - $margin)} { set fits 0; break }
                    }
                    if {$fits} {
                        tgen_drop_buffer $pad
                        incr removed
                        set dropped 1
                    } else {
                        lappend kept [$pad getName]
                    }
                }
                set net [$input getNet]
            }
            if {$dropped} break
        }
        if {!$dropped} break
    }
    puts [format "clock_balance: %d pads on launch paths under %.2f ns removed, %d kept" $removed $margin [llength $kept]]
}
