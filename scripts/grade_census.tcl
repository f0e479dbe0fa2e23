# ==============================================================================
# grade_census.tcl
# Near-critical paths of a database, one corner
# ==============================================================================

# openroad -exit scripts/grade_census.tcl with TGEN_DATABASE, TGEN_SPEF,
# TGEN_CORNER (slow or fast), TGEN_MODE (func or shift), TGEN_CORE_PERIOD,
# TGEN_CFG_PERIOD and TGEN_CENSUS (output prefix). One corner is loaded, as in
# sign-off. scripts/grade_census.py sorts the output into path classes.

set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram   RM_IHPSG13_1P_64x64_c2_bm_bist
set corner $::env(TGEN_CORNER)
set mode   $::env(TGEN_MODE)
set out    $::env(TGEN_CENSUS)
set window 1.5

# Design and parasitics
switch $corner {
    slow { set pvt slow_1p08V_125C; set sram_pvt slow_1p08V_125C }
    fast { set pvt fast_1p32V_m40C; set sram_pvt fast_1p32V_m55C }
    default { error "grade_census: corner $corner is neither slow nor fast" }
}
read_liberty $kit/lib/sg13g2_stdcell_$pvt.lib
read_liberty $::env(TGEN_VIEWS)/${sram}_$sram_pvt.lib
read_db $::env(TGEN_DATABASE)

# Sign-off's extraction of a routed database, or placement estimates where
# TGEN_SPEF is empty
if {$::env(TGEN_SPEF) ne ""} {
    read_spef $::env(TGEN_SPEF)
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

# Before the tree the clocks are ideal (TGEN_CLOCKS=ideal).
set ::clock_tree_built [expr {[info exists ::env(TGEN_CLOCKS)] && $::env(TGEN_CLOCKS) eq "ideal" ? 0 : 1}]
read_sdc $::env(TGEN_ROOT)/constraints/tgen_$mode.sdc

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }
proc clock_name {clock} { expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]} }

# Totals per check
set handle [open $out.summary w]
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set worst 0.0
    foreach end $ends {
        set slack [$end slack]
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
    }
    set first [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts $handle [join [list $mode $corner $check [ns [$first slack]] [ns $total] [llength $ends]] \t]
}
close $handle

# Path ends within the window, one line each, and the cells of each path
set handle [open $out.paths w]
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set limit [expr {$side eq "max" ? $window : 0.1}]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
        set start_pin [get_property $end startpoint]
        set end_pin   [get_property $end endpoint]
        set points    [get_property $end points]
        set stages {}
        set previous [get_property [lindex $points 0] arrival]
        foreach point [lrange $points 1 end] {
            set pin  [get_property $point pin]
            set time [get_property $point arrival]
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "output"} {
                set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
                lappend stages [format "%s=%s=%.4f" [get_full_name $pin] $cell [expr {$time - $previous}]]
                set previous $time
            } elseif {$point eq [lindex $points end]} {
                lappend stages [format "%s=end=%.4f" [get_full_name $pin] [expr {$time - $previous}]]
            }
        }
        puts $handle [join [list $check [ns [$end slack]] [get_full_name $start_pin] [get_full_name $end_pin] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
            [ns [$end target_clk_delay]] [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
            [join $stages " "]] \t]
    }
}
close $handle

# The worst paths in full, with the launch and capture clock trees
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out.hold.rpt

# The worst read of each SRAM, with A_CLK slew and A_DOUT load
close [open $out.sram_reads.rpt w]
foreach instance [get_cells -hierarchical -filter "ref_name == $sram"] {
    report_checks -path_delay max -through [get_pins [get_full_name $instance]/A_DOUT*] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 -no_line_splits >> $out.sram_reads.rpt
}
