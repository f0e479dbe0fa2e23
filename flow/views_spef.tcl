# ==============================================================================
# views_spef.tcl
# Final netlist and extracted parasitics of tgen
# ==============================================================================

set database $::env(VIEWS_DATABASE)
set out      $::env(VIEWS_OUT)
set rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Under a kept module the tree builder escapes the slashes in its names, and
# parasitics can be read with one form only. Sign-off writes them plain, so
# the netlist and the SPEF here do the same.
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap object $named { $object getName }] {[^\\]/}] >= 0} {
    foreach object $named {
        if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
    }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Filler and other cells without signal pins stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/tgen.v

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Cut resistances in ohms a cut, as sign-off's extraction sets them
set cuts {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
}
dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/tgen_nominal.spef

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# As in sign-off, capacitance is scaled by 1.12 for the slow corner (max RC)
# and by 0.88 for the fast one (min RC), and resistance stays. Names in the
# flat netlist hold slashes of their own, so the divider becomes '|' and each
# name reads whole in any tool.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $out/tgen_nominal.spef]
    set target [open $out/tgen_$corner.spef.new w]
    set header {}
    while {[gets $source line] >= 0} {
        switch -- $line {
            "*DIVIDER /"   { set line "*DIVIDER |"; lappend header divider }
            "*C_UNIT 1 PF" { set line "*C_UNIT $scale PF"; lappend header unit }
        }
        puts $target $line
        if {[llength $header] == 2} break
    }
    fcopy $source $target
    close $source
    close $target
    if {[llength $header] != 2} {
        puts "Error: the SPEF header has no '*DIVIDER /' and '*C_UNIT 1 PF' lines"
        exit 1
    }
    file rename -force $out/tgen_$corner.spef.new $out/tgen_$corner.spef
}
file delete $out/tgen_nominal.spef
