# ==============================================================================
# sram_leads.tcl
# SRAM clock leads against their capture registers
# ==============================================================================

# A lead is the earliest capture register's early clock arrival less the
# SRAM's late one, at one corner. Windows come from TGEN_SRAM_LEAD_WINDOWS as
# "unit low high ...", for every SRAM of the block.

proc tgen_sram_windows {} {
    if {![info exists ::env(TGEN_SRAM_LEAD_WINDOWS)]} { error "sram_leads: TGEN_SRAM_LEAD_WINDOWS is not set" }
    set windows {}
    foreach {unit low high} $::env(TGEN_SRAM_LEAD_WINDOWS) {
        if {![string is double -strict $low] || ![string is double -strict $high] || $low >= $high} {
            error "sram_leads: window of $unit is not two ascending times: $low $high"
        }
        dict set windows $unit [list $low $high]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set unit [lindex [split [$inst getName] /] 0]
        if {![dict exists $windows $unit]} { error "sram_leads: [$inst getName] has no lead window" }
    }
    return $windows
}

# Arrival of clk_core's rising edge at a pin, in ns; corner * takes any
proc tgen_sram_arrival {pin corner side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop\)} [$path tag] -> at]} continue
        if {$corner ne "*" && $at ne $corner} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Clock pins of the registers that capture an SRAM's read data, found by a
# walk from A_DOUT through logic that stops at sequential cells
proc tgen_sram_capture_pins {sram} {
    set capture {}
    set seen {}
    set front {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set capture [$inst getName] [get_pins [$inst getName]/CLK]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return [dict values $capture]
}

proc tgen_sram_lead {sram capture corner} {
    set own [tgen_sram_arrival [get_pins [$sram getName]/A_CLK] $corner max]
    set earliest [tcl::mathfunc::min {*}[lmap pin $capture { tgen_sram_arrival $pin $corner min }]]
    return [expr {$earliest - $own}]
}

# SRAMs with their capture pins; an SRAM without any is reported and skipped
proc tgen_sram_captures {stage} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set capture [tgen_sram_capture_pins $inst]
        if {[llength $capture]} {
            dict set found $inst $capture
        } else {
            puts "$stage: [$inst getName] has no capture registers"
        }
    }
    return $found
}

# Buffer stages at the clock pin of each SRAM whose lead at the corner lies
# above its window, one stage a round. A stage that takes a lead below the
# window goes again, and that SRAM is left as it was. Returns the SRAMs
# left outside their windows.
proc tgen_sram_pad_leads {corner prefix update stage} {
    set windows  [tgen_sram_windows]
    set captures [tgen_sram_captures $stage]
    set done {}
    for {set round 0} {$round < 8} {incr round} {
        set added {}
        dict for {inst capture} $captures {
            set name [$inst getName]
            if {$name in $done} continue
            set high [lindex [dict get $windows [lindex [split $name /] 0]] 1]
            set lead [tgen_sram_lead $inst $capture $corner]
            if {$lead <= $high} continue
            puts [format "%s: %s %s lead %.3f ns above %.2f ns, one stage added" $stage $name $corner $lead $high]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A_CLK] \
                -buffer_name ${prefix}[string map {/ _} $name] -net_name ${prefix}net]
            dict set added $inst [get_full_name $buffer]
        }
        if {![dict size $added]} break
        {*}$update
        set dropped 0
        dict for {inst buffer} $added {
            set name [$inst getName]
            set low  [lindex [dict get $windows [lindex [split $name /] 0]] 0]
            if {[tgen_sram_lead $inst [dict get $captures $inst] $corner] >= $low} continue
            puts "$stage: $name below its window with the stage, stage removed"
            tgen_sram_drop_stage [[ord::get_db_block] findInst $buffer]
            lappend done $name
            incr dropped
        }
        if {$dropped} { {*}$update }
    }
    set outside {}
    dict for {inst capture} $captures {
        set name [$inst getName]
        lassign [dict get $windows [lindex [split $name /] 0]] low high
        set lead [tgen_sram_lead $inst $capture $corner]
        puts [format "%s: %s %s lead %.3f ns, window %.2f to %.2f ns" $stage $name $corner $lead $low $high]
        if {$lead < $low || $lead > $high} { lappend outside $name }
    }
    return $outside
}

# The stage's load moves back to its input net, and the stage and its output
# net go.
proc tgen_sram_drop_stage {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
