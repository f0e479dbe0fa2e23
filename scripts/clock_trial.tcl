# ==============================================================================
# clock_trial.tcl
# Clock-tree trial on a placed database, with estimates
# ==============================================================================

# Reads TRIAL_DB with TRIAL_SDC, builds the tree with TRIAL_ARGS (or only
# measures a built one when TRIAL_ARGS is MEASURE), sources TRIAL_POST and
# writes sinks.tsv and power.txt to TRIAL_OUT. Arrivals and power come from
# placement estimates, the power from the activity file of a sign-off run
# (TRIAL_ACTIVITY) at the typical corner, so every figure is an estimate.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(TRIAL_VIEWS)
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
define_corners slow fast typ
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $views/${sram}_r90_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/${sram}_r90_fast_1p32V_m55C.lib
read_liberty -corner typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $views/${sram}_typ_1p20V_25C.lib
read_liberty -corner typ $views/${sram}_r90_typ_1p20V_25C.lib
read_db $::env(TRIAL_DB)
read_sdc $::env(TRIAL_SDC)
source $kit/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set out $::env(TRIAL_OUT)
file mkdir $out

if {$::env(TRIAL_ARGS) ne "MEASURE"} {
    repair_clock_inverters
    set start [clock seconds]
    clock_tree_synthesis {*}$::env(TRIAL_ARGS)
    puts "trial: cts took [expr {[clock seconds] - $start}] s"
    estimate_parasitics -placement
    detailed_placement
    estimate_parasitics -placement
    if {[info exists ::env(TRIAL_POST)] && $::env(TRIAL_POST) ne ""} {
        source $::env(TRIAL_POST)
    }
    write_db $out/cts.odb
}

# ------------------------------------------------------------------------------
# Arrivals at the slow corner with sign-off's derates
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_timing_derate -early 0.95
set_timing_derate -late 1.05
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc arrival {pin corner side} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at source]} continue
        if {$at ne $corner || $source ne "clk_core"} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} { set found $time }
    }
    $paths finish
    return $found
}

proc branch_of {inst} {
    set depth 0
    while {$depth < 60} {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A_CLK] }
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "?" }
        set net [$iterm getNet]
        set driver ""
        foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
        if {$driver eq ""} { return "root:$depth" }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} { return "[$inst getName]:$depth" }
        incr depth
    }
    return "?"
}
set sinks [open $out/sinks.tsv w]
set late {}
set early {}
set srams {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} continue
    set l [arrival $pin slow max]
    if {$l eq ""} continue
    set e [arrival $pin slow min]
    set fl [arrival $pin fast max]
    set fe [arrival $pin fast min]
    puts $sinks "[get_full_name $pin]\t[branch_of $inst]\t$master\t$e\t$l\t$fe\t$fl"
    if {[[$inst getMaster] isBlock]} { lappend srams [list [$inst getName] $l] ; continue }
    lappend late $l
    lappend early $e
}
close $sinks
set n [llength $late]
set mean [expr {[tcl::mathop::+ {*}$late] / $n}]
puts [format "trial: registers %d late min %.3f max %.3f spread %.3f mean %.3f, early min %.3f, early-late spread %.3f" \
    $n [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $mean [tcl::mathfunc::min {*}$early] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
foreach s $srams { puts [format "trial: sram %s late %.3f" {*}$s] }

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------

set count 0
set area 0.0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clockcell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clockcell 1 }
    }
    if {[string match clkload* [$inst getName]]} { set clockcell 1 }
    if {!$clockcell || [string match *lgcp* [$master getName]]} continue
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    dict incr kinds [$master getName]
}
puts [format "trial: clock cells %d area %.1f um2 %s" $count $area $kinds]

# slacks at slow and fast
foreach corner {slow fast} {
    foreach side {max min} {
        puts -nonewline "trial: $corner $side "
        report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
    }
}

# ------------------------------------------------------------------------------
# Power estimate on the workload activity
# ------------------------------------------------------------------------------

if {[info exists ::env(TRIAL_ACTIVITY)]} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    namespace eval ::so {}
    source $::env(TRIAL_ACTIVITY)
    report_power -scene typ > $out/power.txt
    puts [exec grep -E "Sequential|Combinational|Clock|Macro|Pad|Total" $out/power.txt]
}
puts "trial: done"
