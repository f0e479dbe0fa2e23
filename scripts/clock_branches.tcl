# ==============================================================================
# clock_branches.tcl
# Clock insertion per sink and hold buffer paths
# ==============================================================================

set timing $::env(BREAKDOWN_TIMING)
set out    $::env(BREAKDOWN_WORK)
set corner [file tail $timing]

# Inputs as the timing check named them
set script [file join $timing sta.tcl]
set constraints [file join $timing effective.sdc]
foreach file [list $script $constraints] {
    if {![file readable $file]} {
        puts "FAIL  missing input $file"
        exit 1
    }
}
set handle [open $script]
set text [read $handle]
close $handle
namespace eval ::so {}
foreach name {libs odb spef} {
    if {![regexp -line "^set ::so::$name .*\$" $text line]} {
        puts "FAIL  $script sets no ::so::$name"
        exit 1
    }
    eval $line
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

# The timing check's own constraints as it held them (effective.sdc), with
# its derates, case analysis and propagated clocks. The SPEF is read again
# after them, as the check does.
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}
read_parasitics
read_sdc $constraints
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm
sta::worst_slack_cmd max

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Earliest and latest arrival of clk_core's rising source edge at a pin (ns)
proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]} continue
            set time [expr {[$path arrival] * 1e9}]
            if {![dict exists $found $side] ||
                ($side eq "max" && $time > [dict get $found $side]) ||
                ($side eq "min" && $time < [dict get $found $side])} {
                dict set found $side $time
            }
        }
        $paths finish
    }
    return $found
}

# Drivers from a clock pin up to the port, nearest first
proc chain {iterm} {
    set drivers {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend drivers [$inst getName]
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                set iterm $input
                break
            }
        }
        if {$iterm eq ""} break
    }
    return $drivers
}

set pins {}
foreach pin [all_registers -clock_pins] { dict set pins [get_full_name $pin] $pin }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set pins [$inst getName]/A_CLK [get_pins [$inst getName]/A_CLK] }
    if {[string match *slgcp* [$master getName]]} { dict set pins [$inst getName]/CLK [get_pins [$inst getName]/CLK] }
}

set table [open [file join $out sinks_$corner.tsv] w]
puts $table "pin\tmaster\tlate_ns\tearly_ns\tchain"
set written 0
dict for {name pin} $pins {
    set times [arrivals $pin]
    if {![dict exists $times max]} continue
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        # Names with a slash inside brackets need the instance from the timer
        set inst [sta::sta_to_db_inst [$pin instance]]
    }
    set iterm [$inst findITerm [file tail $name]]
    puts $table [join [list $name [[$inst getMaster] getName] [format %.4f [dict get $times max]] \
        [format %.4f [dict get $times min]] [join [chain $iterm] " "]] \t]
    incr written
}
close $table
puts "SINKS $written of [dict size $pins] clock pins reached by clk_core"

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# The worst hold path through each hold buffer, its launch and capture clock
# arrivals and the buffer's own delay. A path object holds no arrival per pin,
# so the delay is the earliest arrival at the output less the earliest at the
# input, edge by edge, which a single-input cell allows.
proc earliest {pin edge} {
    set best ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$best eq "" || $time < $best} { set best $time }
    }
    $paths finish
    return $best
}

set table [open [file join $out hold_$corner.tsv] w]
puts $table "instance\tmaster\tdelay_ns\tslack_ns\tlaunch_ns\tcapture_ns\tstart\tend"
set found 0
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [get_pins $name/[[$iterm getMTerm] getName]] }
        if {[$iterm isInputSignal]} { set input [get_pins $name/[[$iterm getMTerm] getName]] }
    }
    set delays {}
    foreach edge {rise fall} {
        set before [earliest $input $edge]
        set after [earliest $output $edge]
        if {$before ne "" && $after ne ""} { lappend delays [expr {($after - $before) * 1e9}] }
    }
    if {![llength $delays]} {
        puts "FAIL  no arrival at the pins of $name"
        exit 1
    }
    set delay [format %.4f [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]

    # A buffer left on a path that no hold check covers any more is listed
    # without a path.
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if {![llength $ends]} {
        puts $table [join [list $name [[$inst getMaster] getName] $delay . . . . .] \t]
        continue
    }
    set end [lindex $ends 0]
    puts $table [join [list $name [[$inst getMaster] getName] $delay \
        [format %.4f [expr {[$end slack] * 1e9}]] [format %.4f [expr {[$end source_clk_latency] * 1e9}]] \
        [format %.4f [expr {[$end target_clk_delay] * 1e9}]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
    incr found
}
close $table
puts "HOLD $found buffers with a hold path"
puts "clock branches complete"
