# ==============================================================================
# views_drive.tcl
# Sign-off's drivers into the pin capacitance of the tgen model, one corner
# ==============================================================================

# A chip's STA drives each input of the model into its pin capacitance as one
# lumped load; flat sign-off drives the port net with its wire resistance. The
# arcs of views_liberty.tcl count from the pin as the chip's STA times it, so
# this session gives the delay of sign-off's driving cell into the lumped pin
# capacitance at each input: a netlist that wires each input to an output
# loaded with that capacitance. Writes work/drive_top_CORNER.txt with the late
# and early rise and fall delay of each input, ns.

set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set library [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]

# Pin capacitance of each input, from the functional mode's port file (the
# port nets are the same in every mode)
set handle [open $out/work/ports_func_$corner.txt]
set inputs {}
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "port" && [lindex $line 2] eq "input"} { dict set inputs [lindex $line 1] [lindex $line 3] }
}
close $handle
if {![dict size $inputs]} {
    puts "Error: no inputs in $out/work/ports_func_$corner.txt"
    exit 1
}

# One input and one output per model input, wired straight through
proc probe_name {name} { string map {[ _ ] _} $name }
set lines [list "module tgen_drive ("]
set ports {}
dict for {name cap} $inputs { lappend ports "i_[probe_name $name]" "o_[probe_name $name]" }
lappend lines "  [join $ports {, }]);"
dict for {name cap} $inputs {
    lappend lines "  input i_[probe_name $name];" "  output o_[probe_name $name];" \
        "  assign o_[probe_name $name] = i_[probe_name $name];"
}
lappend lines "endmodule"
file mkdir $out/work
set handle [open $out/work/drive_top_$corner.v w]
puts $handle [join $lines \n]
close $handle

read_liberty $kit/$library
read_verilog $out/work/drive_top_$corner.v
link_design tgen_drive

# Sign-off's drivers and derates; a virtual clock times the inputs.
create_clock -name probe -period 100
set_input_delay -clock probe 0 [all_inputs]
set_output_delay -clock probe 0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
dict for {name cap} $inputs {
    set cell [expr {$name in {clk_core clk_cfg} ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
    set_driving_cell -lib_cell $cell -pin X [get_ports i_[probe_name $name]]
    set_load $cap [get_ports o_[probe_name $name]]
}
sta::worst_slack_cmd max

set rows [list "# input late_rise late_fall early_rise early_fall (ns): sign-off's driver into the pin capacitance"]
dict for {name cap} $inputs {
    set pin [sta::get_port_pin_error port [get_ports o_[probe_name $name]]]
    set row [list $name]
    foreach key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        lappend row [format %.6f [get_property $pin $key]]
    }
    lappend rows $row
}
set handle [open $out/work/drive_top_$corner.txt w]
puts $handle [join $rows \n]
close $handle
puts "drive_top_$corner: [dict size $inputs] inputs"
