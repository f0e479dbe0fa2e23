# ==============================================================================
# check_place.tcl
# Constraint, placement and supply checks of a tgen database
# ==============================================================================

set root     $::env(TGEN_ROOT)
set database $::env(TGEN_DATABASE)
set mode     $::env(TGEN_MODE)
set kit      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_64x64_c2_bm_bist
set failures {}

define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/lib/${sram}_fast_1p32V_m55C.lib
read_db $database
source $kit/setRC.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read as sign-off reads it, with the test controls held by case analysis.
unset -nocomplain ::env(TGEN_SCAN_FREE)
read_sdc $root/constraints/tgen_$mode.sdc
estimate_parasitics -placement

with_output_to_variable setup {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
        -loops -generated_clocks
}
if {[string trim $setup] ne ""} {
    puts $setup
    lappend failures "check_setup reports problems in $mode mode"
}

# A clock pin held at a constant, as on a spare flip-flop, is unclocked by
# design. Sign-off passes such pins too, and every other one fails.
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set constant 0
foreach line [split $unclocked \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
    } else {
        puts "unclocked: $name"
        lappend failures "$name has no clock in $mode mode"
    }
}
puts "check_place: $constant register clock pins held constant in $mode mode"

# Slack for the record, not judged here
foreach corner {slow fast} {
    foreach side {max min} {
        puts [format "slack %-5s %-4s %-3s worst %7.3f ns  total %9.3f ns" $mode $corner $side \
            [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 7} {
    lappend failures "[llength $macros] macros, expected 7"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

foreach failure $failures { puts "FAIL  $failure" }
puts "check_place ($mode): [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
