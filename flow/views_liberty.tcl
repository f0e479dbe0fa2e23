# ==============================================================================
# views_liberty.tcl
# Timing model of tgen at one corner
# ==============================================================================

set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram   RM_IHPSG13_1P_64x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

set libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] { read_liberty $kit/$library }
read_verilog $out/tgen.v
link_design tgen
read_spef $out/tgen_$corner.spef

# Every net with a load must have parasitics, or the model is partly ideal.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing {}
foreach name [split $text \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend missing $name }
}
if {[llength $missing]} {
    puts "Error: [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
    exit 1
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Functional mode with scan_en free, so that the model holds the scan arcs
# (scan_in setup and hold, scan_out clock-to-output) beside the functional
# ones. test_mode stays at 0, since its reset bypass would add arcs from the
# resets to the outputs that no functional path has.
read_sdc $out/tgen_handoff_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own. With both corners loaded,
# the fast model takes the slow corner's clock-to-output, which hides hold
# misses at the chip level. The SDC sets no driver, whose delay the model
# would count into every arc.
write_timing_model -library_name tgen_$corner -cell_name tgen $out/tgen_$corner.lib.new

# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, midway
# between early and late. Clock gates and SRAMs are no registers here.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq $sram || [string match *lgcp* $cell]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict lappend arrivals [get_name $clocks] $late $early
}

set lines [list "# Clock insertion delay at the registers of tgen_$corner.lib, ns" \
               [format "%-10s %9s %8s %8s %8s" "# clock" registers minimum mean maximum]]
foreach clock [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-10s %9d %8.3f %8.3f %8.3f" $clock [expr {[llength $times] / 2}] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
if {[dict size $arrivals] != 2} {
    puts "Error: clock insertion found for [dict keys $arrivals], expected clk_core and clk_cfg"
    exit 1
}

set handle [open $out/tgen_${corner}_clocks.txt w]
puts $handle [join $lines \n]
close $handle
file rename -force $out/tgen_$corner.lib.new $out/tgen_$corner.lib
puts [join $lines \n]
