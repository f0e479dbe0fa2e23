# ==============================================================================
# sram_twin.tcl
# SRAM twin abstract for global routing
# ==============================================================================

# With the kit's Metal4 obstructions the global router gives Metal5 no
# capacity over an SRAM (run r09), and Metal5 is the only layer that crosses
# an upright strip. Global routing therefore sees a twin without them, with
# the same pins and timing, and the kit's SRAM is put back before detailed
# routing or anything else reads the database. The flat tail memory keeps
# the kit's abstract: its Metal5 supply straps leave no upright path, and
# with the twin the global router sent nets across it on Metal4 (run r09).

proc tgen_sram_twin_in {} {
    set twin_name RM_IHPSG13_1P_64x64_c2_bm_bist_grt
    set views     $::env(TGEN_BUILD)/views
    if {[[ord::get_db] findMaster $twin_name] eq "NULL"} {
        read_lef -library $views/${twin_name}.lef
        read_liberty -corner slow $views/${twin_name}_slow_1p08V_125C.lib
        read_liberty -corner fast $views/${twin_name}_fast_1p32V_m55C.lib
    }
    set twin [[ord::get_db] findMaster $twin_name]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [$box getDY] > [$box getDX]} {
            if {![$inst swapMaster $twin]} { error "sram_twin: cannot swap [$inst getName] to $twin_name" }
            incr swapped
        }
    }
    puts "sram_twin: $swapped SRAMs routed as $twin_name"
}

proc tgen_sram_twin_out {} {
    set kit  [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
    set twin [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist_grt]
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $twin} {
            if {![$inst swapMaster $kit]} { error "sram_twin: cannot restore [$inst getName]" }
            incr restored
        }
    }
    odb::dbLib_destroy [$twin getLib]
    if {[[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist_grt] ne "NULL"} {
        error "sram_twin: the twin is still in the database"
    }
    puts "sram_twin: $restored SRAMs restored to the kit's abstract"
}
