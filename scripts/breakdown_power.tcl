# ==============================================================================
# breakdown_power.tcl
# Workload power per instance, with clock pins alone
# ==============================================================================

set power $::env(BREAKDOWN_POWER)
set out   $::env(BREAKDOWN_WORK)

# Inputs as the power check named them
set script [file join $power power.tcl]
if {![file readable $script]} {
    puts "FAIL  no power script $script"
    exit 1
}
set handle [open $script]
set text [read $handle]
close $handle
namespace eval ::so {}
foreach name {libs odb spef annotate} {
    if {![regexp -line "^set ::so::$name .*\$" $text line]} {
        puts "FAIL  $script sets no ::so::$name"
        exit 1
    }
    eval $line
}
foreach file [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate [file join $power ports.sdc]]] {
    if {![file readable $file]} {
        puts "FAIL  missing input $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design, parasitics and activity
# ------------------------------------------------------------------------------

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $power ports.sdc]
source $::so::annotate

proc write_table {file} {
    set table [open $file w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [sta::network_leaf_instances] {
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
            {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

write_table [file join $out workload.tsv]

# ------------------------------------------------------------------------------
# Clock pins alone
# ------------------------------------------------------------------------------

# Every pin of a register or SRAM other than its clock keeps its duty and
# loses its toggles. The internal power left on those instances is then the
# clock pin's, including the SRAM's access energy, which its Liberty puts on
# A_CLK under the enable states.
set clock_pins {CLK GATE_N A_CLK}
set quieted 0
set instances [all_registers -cells]
foreach inst [sta::network_leaf_instances] {
    if {[[sta::sta_to_db_inst $inst] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend instances $inst
    }
}
# The duty comes from the annotation itself, because reading a pin's activity
# back after a change propagates the activity of the whole design again.
foreach inst $instances {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] in $clock_pins} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            puts "FAIL  [get_full_name $pin] has no annotated activity"
            exit 1
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
        incr quieted
    }
}
puts "QUIETED $quieted pins on [llength $instances] instances"

write_table [file join $out clock_pins.tsv]
puts "breakdown power complete"
