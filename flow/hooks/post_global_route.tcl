# ==============================================================================
# post_global_route.tcl
# Kit SRAM back in place, and figures after global routing
# ==============================================================================

# SRAM twin out
set kit  [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set twin [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist_grt]
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $twin} {
        if {![$inst swapMaster $kit]} { error "post_global_route: cannot restore [$inst getName]" }
        incr restored
    }
}
odb::dbLib_destroy [$twin getLib]
if {[[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist_grt] ne "NULL"} {
    error "post_global_route: the SRAM twin is still in the database"
}
puts "post_global_route: $restored SRAMs restored to the kit's abstract"

source $::env(TGEN_FLOW)/stage_report.tcl
tgen_stage_report grt 1
