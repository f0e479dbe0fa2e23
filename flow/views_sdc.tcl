# ==============================================================================
# views_sdc.tcl
# Hand-off SDC of tgen from a mode SDC
# ==============================================================================

# tclsh flow/views_sdc.tcl MODE_SDC CLOCKS OUTPUT
#
# The mode SDC is evaluated with stand-in commands that record each constraint
# as text. Sign-off counts each port budget from the clock arrival at a
# register near the mean (at_mean_arrival): an input's latest data from that
# register's late arrival and its earliest from its early arrival, and an
# output's setup from the late arrival and its hold from the early one. The
# hand-off SDC names the clock alone and adds those arrivals, from the corner's
# clock file (tgen_MODE_CORNER_clocks.txt, lines 'reference CLOCK MEAN EARLY
# LATE PIN'), to each delay:
#   set_input_delay  -max D  ->  D + LATE      set_input_delay  -min D  ->  D + EARLY
#   set_output_delay -max D  ->  D - LATE      set_output_delay -min D  ->  D - EARLY
# so that it reads without sign-off's SDC procedures and gives sign-off's
# port slacks in a flat session of the macro.

lassign $argv source clocks output
if {$source eq "" || $clocks eq "" || $output eq ""} {
    puts stderr "usage: tclsh views_sdc.tcl MODE_SDC CLOCKS OUTPUT"
    exit 2
}
set references {}
set handle [open $clocks]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "reference"} {
        lassign $line - clock mean early late pin
        dict set references $clock [dict create mean $mean early $early late $late pin $pin]
    }
}
close $handle
if {[lsort [dict keys $references]] ne {clk_cfg clk_core}} {
    puts stderr "views_sdc: $clocks gives references for [dict keys $references], expected clk_core and clk_cfg"
    exit 1
}
set handle [open $source]
set text [read $handle]
close $handle

# ------------------------------------------------------------------------------
# Stand-in commands
# ------------------------------------------------------------------------------

set mode [interp create]

# Objects come back as the SDC text that finds them.
foreach command {get_ports get_clocks get_pins get_cells all_registers all_inputs all_outputs} {
    $mode alias $command object $command
}
proc object {command args} {
    set words [regsub -all {\s+} [string trim [join $args]] " "]
    if {$command in {get_ports get_clocks} && [llength $args] == 1} {
        return "\[$command {$words}\]"
    }
    return "\[[string trim "$command $words"]\]"
}

# at_mean_arrival marks the words, so that the delay can be moved to the clock.
$mode alias at_mean_arrival apply {{clock} { list -clock $clock -at_mean_arrival }}

# Constraints are kept in the order read, under the section they stood in.
set kept {create_clock set_clock_uncertainty set_case_analysis set_input_delay
          set_output_delay set_load set_max_delay set_false_path set_multicycle_path}
set dropped {set_driving_cell set_timing_derate set_max_capacitance}
set records {}
foreach command [concat $kept $dropped] {
    $mode alias $command record $command
}
proc record {command args} {
    set words [lmap word $args { number $word }]
    if {"-at_mean_arrival" ni $words} {
        lappend ::records [list $command $words]
        return ""
    }
    # Port budget counted from the mean arrival: one command for each of
    # -max and -min, with the reference's arrival moved into the delay.
    set words [lsearch -all -inline -not -exact $words -at_mean_arrival]
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set sides [lsearch -all -inline -regexp $words {^-(max|min)$}]
    set plain [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    set delay [lindex $plain end-1]
    set objects [lindex $plain end]
    set options [lrange $plain 0 end-2]
    if {![string is double -strict $delay]} { error "$command: no delay in $args" }
    foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
        set arrival [dict get $::references $clock [expr {$side eq "-max" ? "late" : "early"}]]
        set moved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend ::records [list $command [concat $options $side [format %.4f $moved] [list $objects]]]
        lappend ::conversions [format "#   %-16s %-8s %s %7s %+.4f = %.4f  %s" $command $clock $side $delay \
            [expr {$command eq "set_input_delay" ? $arrival : -$arrival}] $moved $objects]
    }
    return ""
}
set conversions {}

# Values from expr print with no rounding noise.
proc number {word} {
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [format %.6g $word]
    }
    return $word
}

# Sign-off's SDC procedures are not read. Any other sourced file is an error.
$mode alias source apply {{path} {
    if {![string match */signoff/sdc.tcl $path]} { error "the mode SDC sources $path" }
}}

# The flow's switch that frees the test controls stays off.
unset -nocomplain ::env(TGEN_SCAN_FREE)

if {[catch {$mode eval $text} message]} {
    puts stderr "views_sdc: $source: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

proc banner {title} {
    set rule [string repeat - 78]
    return [list "" "# $rule" "# $title" "# $rule" ""]
}

set name [file tail $output]
set rule [string repeat = 78]
set lines [list "# $rule" "# $name" "# Generated by flow/views_sdc.tcl from [file tail $source] and [file tail $clocks]" "# $rule" ""]
lappend lines "# Port budgets as sign-off counts them, from the clock arrival at a register"
lappend lines "# near the mean, moved into each delay for this corner: an input's -max adds"
lappend lines "# that register's late arrival and its -min the early one; an output's -max"
lappend lines "# takes off the late arrival and its -min the early one. References, from"
lappend lines "# [file tail $clocks], ns:"
dict for {clock reference} $references {
    lappend lines [format "#   %-8s early %.4f late %.4f (mean of the registers %.4f) at %s" $clock \
        [dict get $reference early] [dict get $reference late] [dict get $reference mean] [dict get $reference pin]]
}
lappend lines "# Clocks are propagated: the delays count from the clock edge at the macro's"
lappend lines "# clock pin."

set groups {
    Clocks             {create_clock set_clock_uncertainty}
    "Test controls"    {set_case_analysis}
    Loads              {set_load}
    "Port budgets"     {set_input_delay set_output_delay}
    Exceptions         {set_max_delay set_false_path set_multicycle_path}
}
set empty 1
foreach {title commands} $groups {
    set section {}
    foreach entry $records {
        lassign $entry command words
        if {$command in $commands} { lappend section [join [concat $command $words]] }
    }
    if {![llength $section]} continue
    lappend lines {*}[banner $title] {*}$section
    if {$title eq "Port budgets"} { set empty 0 }
}
if {$empty} {
    puts stderr "views_sdc: $source gives no port budget"
    exit 1
}

lappend lines {*}[banner "Conversion from sign-off's budgets (command, clock, side, budget, reference, delay)"] \
    {*}$conversions

# Drivers and derates are sign-off's and the chip's STA sets its own. They are
# kept as comments, so that a timing model written from this file holds no
# driver delay.
foreach {title kind} {"Drivers at sign-off" set_driving_cell "Derates at sign-off" set_timing_derate} {
    set found {}
    foreach entry $records {
        lassign $entry command words
        if {$command eq $kind} { lappend found "#   $kind [join $words]" }
    }
    if {[llength $found]} { lappend lines {*}[banner $title] {*}$found }
}

set handle [open $output.new w]
puts $handle [join $lines \n]
close $handle
file rename -force $output.new $output
