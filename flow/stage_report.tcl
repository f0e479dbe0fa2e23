# ==============================================================================
# stage_report.tcl
# Timing, cell and antenna figures after a flow stage
# ==============================================================================

# Sourced by the stage hooks, which call tgen_stage_report with the parasitics
# of their own session. The figures go to REPORTS_DIR/tgen_STAGE.txt.

proc tgen_stage_report {stage {antennas 0}} {
    set lines {}
    foreach corner {slow fast} {
        foreach side {max min} {
            lappend lines [format "timing %-5s %-5s wns %8.3f ns  tns %10.3f ns" $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] \
                [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
        }
    }
    lappend lines [format "violating endpoints  setup %d  hold %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

    # Cells without filler, with the diodes apart
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0
    set area 0.0
    set fill 0
    set diodes 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} { incr fill; continue }
        if {$name eq "sg13g2_antennanp"} { incr diodes }
        if {[string match *clkbuf* [$inst getName]] || [string match *delaybuf* [$inst getName]] ||
            [string match tgen_cfg_delay_* [$inst getName]]} { incr buffers }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
    }
    lappend lines [format "cells  %d  area %.0f um2  clock buffers %d  antenna diodes %d  fill %d" \
        $cells $area $buffers $diodes $fill]

    if {$antennas} {
        set count [check_antennas]
        lappend lines [format "antenna violating nets %d" $count]
    }

    set handle [open $::env(REPORTS_DIR)/tgen_$stage.txt w]
    foreach line $lines {
        puts $handle $line
        puts "$stage: $line"
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Standalone use
# ------------------------------------------------------------------------------

# openroad flow/stage_report.tcl with TGEN_DATABASE and TGEN_STAGE reports on
# a saved database with placement parasitics. A routed database is timed by
# flow/timing_report.tcl instead.
if {[info exists ::env(TGEN_STAGE)]} {
    set kit   $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set views $::env(TGEN_VIEWS)
    set sram  RM_IHPSG13_1P_64x64_c2_bm_bist
    define_corners slow fast
    read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $views/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $views/${sram}_fast_1p32V_m55C.lib
    read_db $::env(TGEN_DATABASE)
    source $kit/setRC.tcl

    estimate_parasitics -placement

    # The flow's view of the constraints, with the test controls free
    set ::env(TGEN_SCAN_FREE) 1
    set ::clock_tree_built 1
    read_sdc $::env(TGEN_SDC)
    set_propagated_clock [all_clocks]
    tgen_stage_report $::env(TGEN_STAGE)
}
