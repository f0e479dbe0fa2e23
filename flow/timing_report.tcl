# ==============================================================================
# timing_report.tcl
# Slack of a routed database at sign-off's parasitics
# ==============================================================================

# openroad flow/timing_report.tcl with TGEN_DATABASE, TGEN_SPEF_DIR (from
# flow/extract.tcl), TGEN_MODE (func or shift) and TGEN_REPORT. Each corner
# has its own SPEF, as in sign-off; the mode's SDC is read as sign-off reads
# it, with the test controls held.

set kit   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(TGEN_VIEWS)
set sram  RM_IHPSG13_1P_64x64_c2_bm_bist
set mode  $::env(TGEN_MODE)

define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/${sram}_fast_1p32V_m55C.lib
read_db $::env(TGEN_DATABASE)

foreach corner {slow fast} {
    read_spef -corner $corner $::env(TGEN_SPEF_DIR)/tgen_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(TGEN_ROOT)/constraints/tgen_$mode.sdc

# Worst slack and its path, per corner
set lines {}
foreach corner {slow fast} {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
        set path  [lindex $paths 0]
        set slack [$path slack]

        # The path ends are freed by the next search, which
        # endpoint_violation_count can start (a crash in run r19).
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set count [sta::endpoint_violation_count $side]
        lappend lines [format "%-5s %-4s %-5s wns %8.3f ns  %-60s  -> %s" $mode $corner $check \
            [expr {$slack * 1e9}] $start $end]
    }
}

# Electrical limits, violators only
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TGEN_REPORT).electrical
set handle [open $::env(TGEN_REPORT).electrical r]
set violators [regexp -all -line {VIOLATED} [read $handle]]
close $handle
lappend lines [format "%-5s electrical violations %d" $mode $violators]

set handle [open $::env(TGEN_REPORT) w]
foreach line $lines {
    puts $handle $line
    puts $line
}
close $handle

report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $::env(TGEN_REPORT).setup_slow
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 > $::env(TGEN_REPORT).hold_fast
