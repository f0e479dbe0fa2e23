# ==============================================================================
# clock_spread.tcl
# clk_core register arrival spread and mean insertion
# ==============================================================================

set timing $::env(SPREAD_TIMING)
set spread_limit $::env(SPREAD_LIMIT)
set insertion_limit $::env(SPREAD_INSERTION_LIMIT)

# Inputs as the timing check named them
set script [file join $timing sta.tcl]
set constraints [file join $timing effective.sdc]
foreach file [list $script $constraints] {
    if {![file readable $file]} {
        puts "FAIL clock-spread missing input $file"
        exit 1
    }
}
set handle [open $script]
set text [read $handle]
close $handle
namespace eval ::so {}
foreach name {libs odb spef} {
    if {![regexp -line "^set ::so::$name .*\$" $text line]} {
        puts "FAIL clock-spread $script sets no ::so::$name"
        exit 1
    }
    eval $line
}
if {![string match *slow* [file tail $timing]]} {
    puts "FAIL clock-spread $timing is not the slow corner"
    exit 1
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

# The timing check's own constraints, with its derates and case analysis.
# The SPEF is read again after them, as the check does.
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
read_parasitics
if {![regexp -line {^set_timing_derate -late (\S+)} [exec cat $constraints] -> late_derate]} {
    puts "FAIL clock-spread $constraints sets no late derate"
    exit 1
}
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Register arrivals
# ------------------------------------------------------------------------------

proc arrival {pin side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# SRAM clock pins and clock gates are left out of the figures. The sinks
# go to SPREAD_SINKS for the clock picture, if it is named.
set sinks ""
if {[info exists ::env(SPREAD_SINKS)]} {
    set sinks [open $::env(SPREAD_SINKS) w]
    set block [ord::get_db_block]
    puts $sinks "units [[$block getTech] getDbUnitsPerMicron]"
    puts $sinks "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            puts $sinks "sram [lindex [split [$inst getName] /] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        } elseif {[string match *lgcp* [$master getName]]} {
            puts $sinks "gate [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
set late {}
set early {}
set latest ""
set earliest ""
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
    set max [arrival $pin max]
    if {$max eq ""} continue
    set min [arrival $pin min]
    lappend late $max
    lappend early $min
    if {$sinks ne ""} {
        set box [$inst getBBox]
        puts $sinks [format "sink %.4f %d %d %d %d" $max [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$latest eq "" || $max > [lindex $latest 0]} { set latest [list $max [get_full_name $pin]] }
    if {$earliest eq "" || $max < [lindex $earliest 0]} { set earliest [list $max [get_full_name $pin]] }
}
if {$sinks ne ""} { close $sinks }
if {[llength $late] < 1000} {
    puts "FAIL clock-spread only [llength $late] clk_core register clock pins found"
    exit 1
}

set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set full [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
puts [format "registers            %d clock pins of clk_core, late derate %s" [llength $late] $late_derate]
puts [format "earliest late        %.3f ns  %s" {*}$earliest]
puts [format "latest late          %.3f ns  %s" {*}$latest]
puts [format "spread late to late  %.3f ns  (limit %.3f ns)" $spread $spread_limit]
puts [format "spread early to late %.3f ns" $full]
puts [format "mean late insertion  %.4f ns  (limit %.3f ns)" $mean $insertion_limit]

# SRAM clock leads against their windows, where the grade holds them after
# routing (specification, section 12.4)
set failed {}
if {$::env(SPREAD_SRAM_LEADS)} {
    source [file join [file dirname [info script]] .. flow sram_leads.tcl]
    set windows [tgen_sram_windows]
    dict for {inst capture} [tgen_sram_captures clock-spread] {
        set name [$inst getName]
        lassign [dict get $windows [lindex [split $name /] 0]] low high
        set lead [tgen_sram_lead $inst $capture *]
        set verdict [expr {$lead < $low || $lead > $high ? "outside" : "inside"}]
        puts [format "SRAM lead            %.3f ns  %-14s window %.2f to %.2f ns, %s" $lead $name $low $high $verdict]
        if {$verdict eq "outside"} { lappend failed [format "%s lead %.3f ns outside %.2f to %.2f ns" $name $lead $low $high] }
    }
    if {![dict size $windows]} { lappend failed "no SRAM lead windows" }
}
if {$spread > $spread_limit} { lappend failed [format "spread %.3f ns above %.3f ns" $spread $spread_limit] }
if {$mean > $insertion_limit} { lappend failed [format "mean insertion %.4f ns above %.3f ns" $mean $insertion_limit] }
if {[llength $failed]} {
    puts "FAIL clock-spread [join $failed {, }]"
    exit 1
}
puts "PASS clock-spread"
