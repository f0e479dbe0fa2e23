# ==============================================================================
# extract.tcl
# Parasitics of a routed database at each corner
# ==============================================================================

# openroad flow/extract.tcl with TGEN_DATABASE and TGEN_SPEF_DIR writes
# tgen_typ.spef, and the slow and fast SPEF derived from it. Extraction follows
# the sign-off command: the kit's OpenRCX patterns, the cut resistances below,
# and the capacitance scaled by 1.12 at the slow corner (max RC) and by 0.88 at
# the fast corner (min RC) through the SPEF's C_UNIT.

read_db $::env(TGEN_DATABASE)

set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set spef_dir $::env(TGEN_SPEF_DIR)
file mkdir $spef_dir
write_spef $spef_dir/tgen_typ.spef

# Corner copies
set source [open $spef_dir/tgen_typ.spef r]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
        puts "extract: no C_UNIT line of 1 PF in tgen_typ.spef"
        exit 1
    }
    set sink [open $spef_dir/tgen_$corner.spef w]
    puts -nonewline $sink $scaled
    close $sink
}
puts "extract: wrote tgen_typ, tgen_slow and tgen_fast SPEF in $spef_dir"
