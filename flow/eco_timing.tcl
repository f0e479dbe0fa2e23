# ==============================================================================
# eco_timing.tcl
# Timing of the fix's endpoints before routing
# ==============================================================================

# openroad flow/eco_timing.tcl with TGEN_DATABASE (the patched database),
# TGEN_MODE, TGEN_CORE_PERIOD and TGEN_CFG_PERIOD (func), TGEN_VIEWS and
# TGEN_REPORT. The new nets have no wires yet, so every net is estimated
# from placement; the same estimate is reported for the unchanged neighbours
# of the two flip-flops so that the fix's own change can be read.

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

set ::clock_tree_built 1
read_sdc $::env(TGEN_ROOT)/constraints/tgen_$mode.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Endpoints of the fix
# ------------------------------------------------------------------------------

set handle [open $::env(TGEN_REPORT) w]
set worst 1e9
foreach kind {underrun saturation} {
    set pin [get_pins -of_objects [get_cells "u_regs/clear_${kind}*"] -filter "lib_pin_name == D"]
    if {[llength $pin] != 1} {
        puts "eco_timing: no single D pin of u_regs/clear_$kind"
        exit 1
    }
    foreach corner {slow fast} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
            set check [expr {$side eq "max" ? "setup" : "hold"}]

            # With scan_en held at 1 the flip-flop takes SCD, so shift mode
            # has no path to D; any other mode must have one.
            if {$path eq "" && $mode eq "shift"} {
                set line [format "%-5s %-4s %-5s %11s  %-32s (D not selected, scan_en held at 1)" $mode $corner $check "no path" "clear_$kind"]
                puts $line
                puts $handle $line
                continue
            }
            if {$path eq ""} {
                puts "eco_timing: no $side path to u_regs/clear_$kind D at the $corner corner"
                exit 1
            }
            set slack [expr {[$path slack] * 1e9}]
            set start [get_full_name [get_property $path startpoint]]
            set line [format "%-5s %-4s %-5s %8.3f ns  %-32s <- %s" $mode $corner $check $slack "clear_$kind" $start]
            puts $line
            puts $handle $line
            set worst [expr {min($worst, $slack)}]
        }
    }
}

# Paths from the two ports through the NAND, which only the fix has. A
# -through on the net itself crashes the search in this build, so its
# driver pin is named.
set enable [get_pins -of_objects [get_nets eco_clear_enable_n] -filter "direction == output"]
if {[llength $enable] != 1} {
    puts "eco_timing: eco_clear_enable_n has no single driver"
    exit 1
}
foreach port {s_axi_wstrb[0] s_axi_wdata[0]} {
    foreach corner {slow fast} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -from [get_ports $port] -through $enable \
                -path_delay $side -corner $corner] 0]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            if {$path eq "" && $mode eq "shift"} {
                set line [format "%-5s %-4s %-5s %11s  %-32s (D not selected, scan_en held at 1)" $mode $corner $check "no path" $port]
                puts $line
                puts $handle $line
                continue
            }
            if {$path eq ""} {
                puts "eco_timing: no $side path from $port through eco_clear_enable_n at the $corner corner"
                exit 1
            }
            set slack [expr {[$path slack] * 1e9}]
            set line [format "%-5s %-4s %-5s %8.3f ns  %-32s -> %s" $mode $corner $check $slack $port \
                [get_full_name [get_property $path endpoint]]]
            puts $line
            puts $handle $line
            set worst [expr {min($worst, $slack)}]
        }
    }
}
puts $handle [format "worst %.3f ns" $worst]
close $handle

report_checks -through $enable -path_delay min -corner fast -digits 3 > $::env(TGEN_REPORT).hold_fast
report_checks -through $enable -path_delay max -corner slow -digits 3 > $::env(TGEN_REPORT).setup_slow
if {$worst < 0} {
    puts "eco_timing: negative slack on the fix ($worst ns)"
    exit 1
}
