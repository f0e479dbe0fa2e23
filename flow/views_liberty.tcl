# ==============================================================================
# views_liberty.tcl
# Late and early timing models of tgen, one mode and one corner
# ==============================================================================

# The arcs come from flat timing of the final netlist with the corner's SPEF,
# the mode's case analysis, exceptions and drivers, and sign-off's derates
# (early 0.95, late 1.05 on cells and nets). Clocks are propagated. Clock
# uncertainty is left out; it is the chip's.
#
# Each arc counts from the pin as a chip's STA times it: sign-off's driver into
# the pin capacitance (the port net's whole capacitance) as one lumped load,
# from views_drive.tcl. So a chip that drives the pins as sign-off does gets
# sign-off's slacks, and the arcs hold no driver delay:
#   setup   S = E + c - (a + d) - slack(max)     c, d early for the clock, late
#   hold    H = (a + d) - E - c - slack(min)     for the data, and the reverse
#   output  D = arrival at the output - c        at each load of the table
# with a the input delay, d the driver's delay into the input's pin
# capacitance, c that delay at the clock pin and E the edge difference of the
# check (for a set_max_delay, as on the resets in the functional mode, its
# value).
#
# The late model holds the late clock-to-output, the early model the early one;
# both hold the same setup and hold constraints and clock insertion.

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)
set root   $::env(VIEWS_ROOT)
set sram   RM_IHPSG13_1P_64x64_c2_bm_bist

# Loads of the output tables, pF. Sign-off's 0.025 pF is a table point.
set loads {0.001 0.010 0.025 0.050 0.100 0.200 0.300}

source $root/flow/views_common.tcl
set conditions [read_corner $out $corner $sram]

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
    set loads_of_net [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads_of_net]} { lappend missing $name }
}
if {[llength $missing]} {
    puts "Error: [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
    exit 1
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The mode's sign-off constraints, read without sign-off's helper: budgets
# name their clock alone; uncertainty is left out.
set handle [open $root/constraints/tgen_$mode.sdc]
set text [read $handle]
close $handle
set text [regsub -all -line {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $text ""]
proc at_mean_arrival {clock} { return [list -clock $clock] }
rename set_clock_uncertainty views_set_clock_uncertainty
proc set_clock_uncertainty {args} {}
# The output load is the constraints' own, or the table's load in a session
# that times one load (below): the value in the set_load line is replaced.
if {[regexp -all -line {^\s*set_load\s} $text] != 1} {
    puts "Error: the $mode constraints hold [regexp -all -line {^\s*set_load\s} $text] set_load lines, not one"
    exit 1
}
if {[info exists ::env(VIEWS_LOAD)]} {
    set text [regsub -all -line {^(\s*set_load\s+)\S+} $text "\\1$::env(VIEWS_LOAD)"]
}
unset -nocomplain ::env(TGEN_SCAN_FREE)
uplevel #0 $text
set_propagated_clock [all_clocks]

# Net capacitances of the ports, from views_reference.tcl, and the delay of
# sign-off's drivers into them, from views_drive.tcl
set handle [open $out/work/ports_${mode}_$corner.txt]
set port_info {}
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] ne "port"} continue
    dict set port_info [lindex $line 1] [lrange $line 2 end]
}
close $handle
set handle [open $out/work/drive_top_$corner.txt]
set top_drive {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set top_drive [lindex $line 0] [dict create late_rise [lindex $line 1] late_fall [lindex $line 2] \
        early_rise [lindex $line 3] early_fall [lindex $line 4]]
}
close $handle
foreach port [all_inputs] {
    if {![dict exists $top_drive [get_full_name $port]]} {
        puts "Error: no driver delay for [get_full_name $port] in work/drive_top_$corner.txt"
        exit 1
    }
}
proc drive {name side edge} { dict get $::top_drive $name ${side}_$edge }

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

# Path ends give seconds; properties give the session's unit, ns.
proc ns {seconds} { expr {$seconds * 1e9} }

set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
set period [dict create]
foreach clock $clock_names { dict set period $clock [get_property [get_clocks $clock] period] }
foreach clock $clock_names {
    if {[get_property [sta::get_port_pin_error port [get_ports $clock]] arrival_max_rise] != 0.0} {
        puts "Error: the clock pin $clock has an arrival; the arcs count from it"
        exit 1
    }
}

# Outputs: {pin {clock name, late {load {rise fall rise_slew fall_slew}}, early ...}}
#
# OpenSTA's delay calculation after a second set_load differs from a fresh
# session's (a smaller load was not taken at all), so each load of the tables
# is timed in a session of its own: with VIEWS_LOAD set, the constraints' load
# is that load, and the session writes work/drive_MODE_CORNER_LOAD.txt and
# ends.
# Arrivals at an output, split by launch: a path launched at a register's
# clock pin carries a clock reconvergence pin in its tag, one launched at an
# input (the resets in shift mode, through the registers' reset bypass) has
# none. {register|input {rise|fall {max|min seconds}}}, register arrivals
# counted from their clock edge, with the launching clock.
proc launches {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) clk_src \S+ crpr_pin (\S+)} [$path tag] \
                          -> clock edge crpr]} continue
                set kind [expr {$crpr eq "null" ? "input" : "register"}]
                set time [$path arrival]
                if {$kind eq "register"} {
                    if {$edge ne "^"} {
                        puts "Error: [get_full_name $pin] is launched by a falling edge of $clock"
                        exit 1
                    }
                    set time [expr {$time - [[sta::find_clock $clock] time rise]}]
                    dict set found clock $clock
                }
                set key [list $kind $rf $side]
                if {![dict exists $found {*}$key]} {
                    dict set found {*}$key $time
                } else {
                    dict set found {*}$key [tcl::mathfunc::$side $time [dict get $found {*}$key]]
                }
            }
            $paths finish
        }
    }
    return $found
}

proc output_rows {} {
    set rows {}
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin_error port $port]
        set found [launches $pin]
        if {[dict exists $found register]} {
            set clock [dict get $found clock]
            set row [list clock $name $clock]
            foreach side {max min} model {late early} {
                foreach rf {rise fall} {
                    lappend row [format %.6f [expr {[ns [dict get $found register $rf $side]] - [drive $clock $model rise]}]]
                }
                foreach rf {rise fall} { lappend row [format %.6f [get_property $pin slew_${side}_$rf]] }
            }
            lappend rows $row
        }
        if {![dict exists $found input]} continue
        # Inputs that reach the output: a combinational arc from each, its
        # delay from the input pin to the output at each output edge.
        set starts {}
        foreach end [find_timing_paths -from [all_inputs -no_clocks] -to $port -path_delay max \
                         -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
            lappend starts [get_full_name [get_property $end startpoint]]
        }
        foreach start [lsort -unique $starts] {
            set row [list input $name $start]
            foreach side {max min} model {late early} {
                # Either edge of the input may lead to either edge of the
                # output; the driver's delay taken off is the one that keeps
                # the arc on the safe side.
                set driven [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] \
                    [drive $start $model rise] [drive $start $model fall]]
                foreach rf {rise fall} {
                    set delays {}
                    foreach end [find_timing_paths -from [get_ports $start] -${rf}_to $port -path_delay $side \
                                     -group_path_count 1 -endpoint_path_count 1] {
                        set points [get_property $end points]
                        lappend delays [expr {[get_property [lindex $points end] arrival] \
                                                  - [get_property [lindex $points 0] arrival]}]
                    }
                    if {![llength $delays]} {
                        puts "Error: no $side path from $start to a $rf at $name"
                        exit 1
                    }
                    lappend row [format %.6f [expr {[tcl::mathfunc::$side {*}$delays] - $driven}]]
                }
                foreach rf {rise fall} { lappend row [format %.6f [get_property $pin slew_${side}_$rf]] }
            }
            lappend rows $row
        }
    }
    return $rows
}

if {[info exists ::env(VIEWS_LOAD)]} {
    set load $::env(VIEWS_LOAD)
    if {$load ni $loads} {
        puts "Error: VIEWS_LOAD $load is not one of the table's loads $loads"
        exit 1
    }
    set rows [output_rows]
    set handle [open $out/work/drive_${mode}_${corner}_$load.txt.new w]
    puts $handle "# clock OUTPUT CLOCK | input OUTPUT INPUT, then late: rise fall rise_slew fall_slew,"
    puts $handle "# early: rise fall rise_slew fall_slew (ns)"
    puts $handle [join $rows \n]
    close $handle
    file rename -force $out/work/drive_${mode}_${corner}_$load.txt.new $out/work/drive_${mode}_${corner}_$load.txt
    puts "drive_${mode}_${corner}_$load: [llength $rows] timed outputs"
    exit 0
}

# Constraints: {pin {clock {setup|hold {rise|fall value}}}}
set constraints {}
set inputs [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
foreach name $inputs {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                          -group_path_count 50 -endpoint_path_count 1]
            foreach end $ends {
                # Paths to outputs are the combinational arcs. Data and
                # asynchronous checks of one clock fall in separate groups;
                # the largest constraint of a clock is its worst check.
                if {[$end is_unconstrained] || [$end is_output_delay]} continue
                set clock [get_name [$end target_clk]]
                set slack [ns [$end slack]]
                set required [ns [$end data_required_time]]
                set clock_delay [ns [$end target_clk_delay]]
                set margin [ns [$end margin]]
                # Point arrivals count from the launching edge; the path
                # end's arrival is absolute.
                set points [get_property $end points]
                set arrival [get_property [lindex $points 0] arrival]
                set launch [expr {[ns [$end data_arrival_time]] - [get_property [lindex $points end] arrival]}]
                if {[$end is_path_delay]} {
                    # The constraints' set_max_delay ignores clock latency,
                    # so the required time holds no clock delay.
                    if {$side ne "max"} continue
                    # so the required time holds no clock delay, at the pin
                    # as here.
                    set edges [expr {$required + $margin - $launch}]
                    set value [expr {$edges - ($arrival + [drive $name late $edge]) - $slack}]
                } elseif {$side eq "max"} {
                    set edges [expr {$required - $clock_delay + $margin - $launch}]
                    set value [expr {$edges + [drive $clock early rise] - ($arrival + [drive $name late $edge]) - $slack}]
                } else {
                    set edges [expr {$required - $clock_delay - $margin - $launch}]
                    set value [expr {($arrival + [drive $name early $edge]) - $edges - [drive $clock late rise] - $slack}]
                }
                set key [list $name $clock $check $edge]
                if {![dict exists $constraints {*}$key] || $value > [dict get $constraints {*}$key]} {
                    dict set constraints {*}$key $value
                }
            }
        }
    }
}

set drives {}
set paths_through {}
foreach load $loads {
    set path $out/work/drive_${mode}_${corner}_$load.txt
    if {![file exists $path]} {
        puts "Error: $path is missing; time each load first (VIEWS_LOAD)"
        exit 1
    }
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign $line kind name source
        if {$kind eq "clock"} {
            dict set drives $name clock $source
            dict set drives $name late $load [lrange $line 3 6]
            dict set drives $name early $load [lrange $line 7 10]
        } else {
            dict set paths_through $name $source late $load [lrange $line 3 6]
            dict set paths_through $name $source early $load [lrange $line 7 10]
        }
    }
    close $handle
}
foreach name [dict keys $drives] {
    if {[llength [dict keys [dict get $drives $name late]]] != [llength $loads]} {
        puts "Error: $name is timed at some loads of the table only"
        exit 1
    }
}

# Clock insertion at the registers, from the clock pin
set insertion {}
foreach {pin clock} [register_clock_pins $sram] {
    # A falling clock edge comes half a period after the rising one.
    set half [expr {[dict get $period $clock] / 2.0}]
    foreach {key property shift} {early_rise arrival_min_rise 0 late_rise arrival_max_rise 0
                                  early_fall arrival_min_fall 1 late_fall arrival_max_fall 1} {
        set times [expr {[dict exists $insertion $clock $key] ? [dict get $insertion $clock $key] : {}}]
        set model [expr {[string match early* $key] ? "early" : "late"}]
        lappend times [expr {[get_property $pin $property] - $shift * $half - [drive $clock $model rise]}]
        dict set insertion $clock $key $times
    }
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Die size from the abstract, for the cell's area
set area 0.0
set handle [open $out/tgen.lef]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} { set area [expr {$width * $height}] }
}
close $handle

# Buses by name and bit
proc bus_of {name} {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} { return [list $bus $bit] }
    return [list $name ""]
}
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
    lassign [bus_of [get_full_name $port]] bus bit
    if {$bit ne ""} { dict lappend buses $bus $bit }
}

proc value {number} { format %.5f $number }

proc pin_body {name indent model} {
    global constraints drives paths_through port_info insertion loads clock_names
    set pad [string repeat " " $indent]
    lassign [dict get $port_info $name] direction cap
    set lines [list "${pad}direction : $direction;"]
    if {$direction eq "input"} {
        lappend lines "${pad}capacitance : [value $cap];"
    } else {
        lappend lines "${pad}capacitance : 0.00000;"
    }
    if {$name in $clock_names} {
        lappend lines "${pad}clock : true;"
        set times [dict get $insertion $name]
        foreach {type pick side} {min_clock_tree_path min early max_clock_tree_path max late} {
            lappend lines "${pad}timing() {" "${pad}  timing_sense : positive_unate;" "${pad}  timing_type : $type;"
            foreach {table edge} {cell_rise rise cell_fall fall} {
                set value [tcl::mathfunc::$pick {*}[dict get $times ${side}_$edge]]
                lappend lines "${pad}  $table (scalar) {" "${pad}    values (\"[value $value]\");" "${pad}  }"
            }
            lappend lines "${pad}}"
        }
    }
    if {[dict exists $constraints $name]} {
        dict for {clock checks} [dict get $constraints $name] {
            foreach {check type} {setup setup_rising hold hold_rising} {
                if {![dict exists $checks $check]} continue
                lappend lines "${pad}timing() {" "${pad}  related_pin : \"$clock\";" "${pad}  timing_type : $type;"
                foreach {table edge} {rise_constraint rise fall_constraint fall} {
                    if {![dict exists $checks $check $edge]} continue
                    set value [dict get $checks $check $edge]
                    lappend lines "${pad}  $table (scalar) {" "${pad}    values (\"[value $value]\");" "${pad}  }"
                }
                lappend lines "${pad}}"
            }
        }
    }
    if {[dict exists $paths_through $name]} {
        dict for {start sides} [dict get $paths_through $name] {
            lappend lines "${pad}timing() {" "${pad}  related_pin : \"$start\";" \
                "${pad}  timing_sense : non_unate;" "${pad}  timing_type : combinational;"
            foreach {table column} {cell_rise 0 rise_transition 2 cell_fall 1 fall_transition 3} {
                set row [lmap load $loads { value [lindex [dict get $sides $model $load] $column] }]
                lappend lines "${pad}  $table (load) {" "${pad}    index_1 (\"[join $loads {, }]\");" \
                    "${pad}    values (\"[join $row {, }]\");" "${pad}  }"
            }
            lappend lines "${pad}}"
        }
    }
    if {[dict exists $drives $name $model]} {
        set clock [dict get $drives $name clock]
        lappend lines "${pad}timing() {" "${pad}  related_pin : \"$clock\";" "${pad}  timing_type : rising_edge;"
        foreach {table column} {cell_rise 0 rise_transition 2 cell_fall 1 fall_transition 3} {
            set row [lmap load $loads { value [lindex [dict get $drives $name $model $load] $column] }]
            lappend lines "${pad}  $table (load) {" "${pad}    index_1 (\"[join $loads {, }]\");" \
                "${pad}    values (\"[join $row {, }]\");" "${pad}  }"
        }
        lappend lines "${pad}}"
    }
    return $lines
}

proc write_model {model} {
    global mode corner conditions out area buses loads
    set name tgen_${mode}_${corner}_$model
    set lines [list \
        "/* $name.lib: $model timing model of tgen, mode $mode, corner $corner." \
        "   Generated by flow/views_liberty.tcl from flat timing of the final netlist" \
        "   with tgen_$corner.spef, the $mode constraints and sign-off's derates." \
        "   Load it as the [expr {$model eq "late" ? "maximum (setup)" : "minimum (hold)"}] library of the corner;" \
        "   its arcs hold the derates, so the chip derates them no further. */" \
        "library ($name) {" \
        "  delay_model : table_lookup;" \
        "  time_unit : \"1ns\";" \
        "  voltage_unit : \"1V\";" \
        "  current_unit : \"1uA\";" \
        "  pulling_resistance_unit : \"1kohm\";" \
        "  leakage_power_unit : \"1pW\";" \
        "  capacitive_load_unit (1, pf);" \
        "  input_threshold_pct_rise : 50;" \
        "  input_threshold_pct_fall : 50;" \
        "  output_threshold_pct_rise : 50;" \
        "  output_threshold_pct_fall : 50;" \
        "  slew_lower_threshold_pct_rise : 20;" \
        "  slew_lower_threshold_pct_fall : 20;" \
        "  slew_upper_threshold_pct_rise : 80;" \
        "  slew_upper_threshold_pct_fall : 80;" \
        "  slew_derate_from_library : 1.0;" \
        "  nom_process : 1.0;" \
        "  nom_voltage : [dict get $conditions voltage];" \
        "  nom_temperature : [dict get $conditions temperature];" \
        "  operating_conditions ($corner) {" \
        "    process : 1.0;" \
        "    voltage : [dict get $conditions voltage];" \
        "    temperature : [dict get $conditions temperature];" \
        "  }" \
        "  default_operating_conditions : $corner;" \
        "  lu_table_template (load) {" \
        "    variable_1 : total_output_net_capacitance;" \
        "    index_1 (\"[join $loads {, }]\");" \
        "  }"]
    dict for {bus bits} $buses {
        lappend lines "  type (${bus}_bus) {" "    base_type : array;" "    data_type : bit;" \
            "    bit_width : [llength $bits];" "    bit_from : [tcl::mathfunc::max {*}$bits];" \
            "    bit_to : [tcl::mathfunc::min {*}$bits];" "    downto : true;" "  }"
    }
    lappend lines "  cell (tgen) {" "    area : [format %.3f $area];" "    is_macro_cell : true;" \
        "    dont_touch : true;" "    dont_use : true;"
    set done {}
    foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
        lassign [bus_of $port] bus bit
        if {$bit eq ""} {
            lappend lines "    pin ($port) {" {*}[pin_body $port 6 $model] "    }"
            continue
        }
        if {$bus in $done} continue
        lappend done $bus
        set bits [lsort -integer -decreasing [dict get $buses $bus]]
        set first [lindex [dict get [set ::port_info] "$bus\[[lindex $bits 0]\]"] 0]
        lappend lines "    bus ($bus) {" "      bus_type : ${bus}_bus;" "      direction : $first;"
        foreach bit $bits {
            lappend lines "      pin ($bus\[$bit\]) {" {*}[pin_body "$bus\[$bit\]" 8 $model] "      }"
        }
        lappend lines "    }"
    }
    lappend lines "  }" "}"
    set handle [open $out/$name.lib.new w]
    puts $handle [join $lines \n]
    close $handle
    file rename -force $out/$name.lib.new $out/$name.lib
}

write_model late
write_model early

# Summary for the log
puts "tgen_${mode}_$corner: [dict size $constraints] constrained inputs, [dict size $drives] clocked outputs,\
      [dict size $paths_through] outputs reached from inputs"
foreach clock $clock_names {
    set times [dict get $insertion $clock]
    puts [format "  %s insertion early %.4f..%.4f late %.4f..%.4f ns" $clock \
        [tcl::mathfunc::min {*}[dict get $times early_rise]] [tcl::mathfunc::max {*}[dict get $times early_rise]] \
        [tcl::mathfunc::min {*}[dict get $times late_rise]] [tcl::mathfunc::max {*}[dict get $times late_rise]]]
}
