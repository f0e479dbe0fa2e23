# ==============================================================================
# views_common.tcl
# Procedures shared by the timing-view sessions of tgen
# ==============================================================================

# Clock pins of the registers as sign-off counts them, each with its clock:
# {pin clock ...}. Clock gates, SRAMs and other macros are no sinks of the
# tree, and a pin reached by more than one clock is left out.
proc register_clock_pins {sram} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq $sram || [string match *lgcp* $cell]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        lappend found $pin [get_name $clocks]
    }
    return $found
}

# The final netlist of tgen with one corner's libraries and SPEF, from the
# views folder. Returns the corner's {libraries voltage temperature}.
proc read_corner {out corner sram} {
    set corners [dict create \
        slow [dict create libraries [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
                  voltage 1.08 temperature 125.0] \
        fast [dict create libraries [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib] \
                  voltage 1.32 temperature -40.0]]
    foreach library [dict get $corners $corner libraries] {
        read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$library
    }
    read_verilog $out/tgen.v
    link_design tgen
    read_spef $out/tgen_$corner.spef
    return [dict get $corners $corner]
}
