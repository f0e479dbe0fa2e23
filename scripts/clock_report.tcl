# ==============================================================================
# clock_report.tcl
# Clock insertion delay and skew of a tgen database
# ==============================================================================

set root     $::env(TGEN_ROOT)
set database $::env(TGEN_DATABASE)
set views    $::env(TGEN_VIEWS)
set kit      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_64x64_c2_bm_bist
set corners  {slow fast}
set failures {}

define_corners {*}$corners
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/${sram}_fast_1p32V_m55C.lib
read_db $database
source $kit/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# A routed database reads the SPEF of each corner that flow/extract.tcl wrote
# (TGEN_SPEF_DIR), a placed one is estimated from placement.
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    if {![info exists ::env(TGEN_SPEF_DIR)]} {
        puts "FAIL  $database is routed and no TGEN_SPEF_DIR names its parasitics"
        exit 1
    }
    foreach corner $corners {
        read_spef -corner $corner $::env(TGEN_SPEF_DIR)/tgen_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# Read as sign-off reads it, with the test controls held by case analysis.
unset -nocomplain ::env(TGEN_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/tgen_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

proc is_sram {inst} { return [[$inst getMaster] isBlock] }

proc clock_gate {inst} { return [string match *lgcp* [[$inst getMaster] getName]] }

# Arrival of the clock's rising source edge at a pin, {clock corner side} -> ns.
proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner clock kind]} continue
            set time [expr {[$path arrival] * 1e9}]
            set key [list $clock $corner $side]
            if {$kind eq "ideal"} { dict set found ideal $clock 1 }
            if {![dict exists $found $key] ||
                ($side eq "max" && $time > [dict get $found $key]) ||
                ($side eq "min" && $time < [dict get $found $key])} {
                dict set found $key $time
            }
        }
        $paths finish
    }
    return $found
}

set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[clock_gate $inst]} continue
    dict set sinks [get_full_name $pin] [list [expr {[is_sram $inst] ? "sram" : "register"}] $pin]
}
set sram_count 0
foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    incr sram_count
    set pin [get_pins [$inst getName]/A_CLK]
    dict set sinks [get_full_name $pin] [list sram $pin]
}

# latency: {clock kind corner} -> list of {pin late early}
set latency {}
set ideal {}
dict for {name entry} $sinks {
    lassign $entry kind pin
    set times [arrivals $pin]
    if {[dict exists $times ideal]} { lappend ideal {*}[dict keys [dict get $times ideal]] }
    foreach clock [get_clocks *] {
        set clock [get_name $clock]
        foreach corner $::corners {
            if {![dict exists $times [list $clock $corner max]]} continue
            dict lappend latency [list $clock $kind $corner] \
                [list $name [dict get $times [list $clock $corner max]] [dict get $times [list $clock $corner min]]]
        }
    }
}

# ------------------------------------------------------------------------------
# Tree presence
# ------------------------------------------------------------------------------

# A clock has a tree when its port drives buffers only, never a sink.
set sink_masters {}
foreach clock [get_clocks *] {
    set clock [get_name $clock]
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend failures "$clock has no source port in the database"
        continue
    }
    set direct 0
    set buffers 0
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $sinks [$inst getName]/[[$iterm getMTerm] getName]] || [clock_gate $inst]} {
            incr direct
        } else {
            incr buffers
        }
    }
    puts [format "tree  %-9s port drives %d buffers and %d sinks" $clock $buffers $direct]
    if {$direct || !$buffers} { lappend failures "$clock has no clock tree (its port drives $direct sinks directly)" }
}
foreach clock [lsort -unique $ideal] { lappend failures "$clock is ideal at some sinks" }

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

proc summary {entries} {
    set late  [lmap entry $entries { lindex $entry 1 }]
    set early [lmap entry $entries { lindex $entry 2 }]
    set mean  [expr {[tcl::mathop::+ {*}$late {*}$early] / (2.0 * [llength $entries])}]
    return [list [llength $entries] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

puts ""
puts "Insertion delay (ns), early minimum, mean of early and late, late maximum, and their spread"
puts [format "%-9s %-5s %-9s %6s %7s %7s %7s %7s" clock corner sinks count min mean max spread]
set means {}
foreach clock [lsort [lmap clock [get_clocks *] { get_name $clock }]] {
    foreach corner $corners {
        set all {}
        foreach kind {register sram} {
            set key [list $clock $kind $corner]
            if {![dict exists $latency $key]} {
                if {$kind eq "register"} { lappend failures "no register section for $clock at $corner" }
                continue
            }
            set entries [dict get $latency $key]
            lappend all {*}$entries
            lassign [summary $entries] count low mean high
            dict set means $clock $kind $corner $mean
            puts [format "%-9s %-5s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner ${kind}s $count $low $mean $high [expr {$high - $low}]]
        }
        lassign [summary $all] count low mean high
        puts [format "%-9s %-5s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner all $count $low $mean $high [expr {$high - $low}]]
    }
}

set reached 0
foreach key [dict keys $latency] {
    if {[lindex $key 1] eq "sram" && [lindex $key 2] eq "slow"} { incr reached [llength [dict get $latency $key]] }
}
if {$reached != $sram_count || !$sram_count} {
    lappend failures "SRAM section covers $reached of $sram_count SRAM clock pins"
}

# ------------------------------------------------------------------------------
# Clock matching
# ------------------------------------------------------------------------------

puts ""
# The clocks may reach the pins 150 ps apart, and the crossings are closed
# with that allowance only, so the trees themselves must match within it.
set pin_allowance 0.150
puts "Mean register insertion delay between the clocks (ns)"
set clocks [lsort [dict keys $means]]
if {[llength $clocks] < 2} { lappend failures "clock matching section needs two clocks" }
foreach corner $corners {
    set row [format "%-5s" $corner]
    foreach clock $clocks {
        if {![dict exists $means $clock register $corner]} continue
        append row [format "  %s %7.3f" $clock [dict get $means $clock register $corner]]
    }
    if {[llength $clocks] >= 2 && [dict exists $means [lindex $clocks 0] register $corner] &&
        [dict exists $means [lindex $clocks 1] register $corner]} {
        set difference [expr {[dict get $means [lindex $clocks 0] register $corner] -
                              [dict get $means [lindex $clocks 1] register $corner]}]
        append row [format "  difference %7.3f" $difference]
        if {abs($difference) > $pin_allowance} {
            lappend failures [format "mean register insertion of %s and %s differs by %.3f ns at %s, over the %.3f ns pin allowance" \
                {*}$clocks $difference $corner $pin_allowance]
        }
    }
    puts $row
}

# ------------------------------------------------------------------------------
# SRAM read capture
# ------------------------------------------------------------------------------

# Each SRAM against the registers that capture its read data. A positive lead
# means the SRAM clock arrives first, as the read path needs.
# Registers reached from the SRAM outputs through logic, by a walk over the
# netlist that stops at sequential cells.
proc capture_registers {sram} {
    set capture {}
    set seen {}
    set front {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_sram $inst] || [clock_gate $inst]} continue
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    dict set capture [$inst getName]/CLK [get_pins [$inst getName]/CLK]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return $capture
}

puts ""
puts "SRAM clock lead over the earliest register capturing A_DOUT (ns)"
puts [format "%-16s %-5s %9s %9s %9s %9s" sram corner sram_late capture capturers lead]
set read_rows 0
foreach inst [lsort [lmap inst [$block getInsts] { if {[is_sram $inst]} { $inst getName } else continue }]] {
    set capture [capture_registers [$block findInst $inst]]
    if {![dict size $capture]} {
        lappend failures "no capture registers found for $inst"
        continue
    }
    set own [arrivals [get_pins $inst/A_CLK]]
    foreach corner $corners {
        set key [list clk_core $corner max]
        if {![dict exists $own $key]} { lappend failures "$inst has no clk_core arrival at $corner"; continue }
        set earliest ""
        dict for {name pin} $capture {
            set times [arrivals $pin]
            if {![dict exists $times [list clk_core $corner min]]} continue
            set time [dict get $times [list clk_core $corner min]]
            if {$earliest eq "" || $time < $earliest} { set earliest $time }
        }
        if {$earliest eq ""} { lappend failures "$inst capture registers have no clk_core arrival"; continue }
        set lead [expr {$earliest - [dict get $own $key]}]
        puts [format "%-16s %-5s %9.3f %9.3f %9d %9.3f%s" $inst $corner [dict get $own $key] $earliest \
            [dict size $capture] $lead [expr {$lead < 0 ? "  late" : ""}]]
        if {$lead < 0} { lappend failures [format "%s clock arrives %.3f ns after its capture registers at %s" $inst [expr {-$lead}] $corner] }
        incr read_rows
    }
}
if {!$read_rows} { lappend failures "SRAM read capture section is empty" }

# ------------------------------------------------------------------------------
# Path skew
# ------------------------------------------------------------------------------

foreach corner $corners {
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -scenes $corner
        set text [sta::redirect_string_end]
        puts "\nClock skew, $check at $corner"
        puts [string trim $text]
        foreach clock $clocks {
            if {![regexp "Clock $clock\\M" $text]} { lappend failures "no $check skew for $clock at $corner" }
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts ""
foreach failure $failures { puts "FAIL  $failure" }
if {[llength $failures]} { exit 1 }
puts "clock report complete"
