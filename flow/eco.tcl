# ==============================================================================
# eco.tcl
# Timing ECO on the routed and filled database
# ==============================================================================

# Run by flow.mk with TGEN_ROUTED (input), TGEN_ROUTE_DRC (the detailed
# router's violations), TGEN_ECO (output), TGEN_VIEWS, TGEN_SDC, TGEN_BUILD
# and REPORTS_DIR. Timing comes from OpenRCX on the
# routed wires, one extraction for both corners, so the margins cover the
# sign-off corners' RC spread.
set kit   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(TGEN_VIEWS)
set sram  RM_IHPSG13_1P_64x64_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/${sram}_fast_1p32V_m55C.lib
read_db $::env(TGEN_ROUTED)
source $kit/setRC.tcl
source $::env(TGEN_FLOW)/stage_report.tcl
source $::env(TGEN_FLOW)/sram_twin.tcl

# Constraints as the flow reads them
set ::env(TGEN_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(TGEN_SDC)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Before
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
tgen_stage_report eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized ones move.
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

tgen_sram_twin_in
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement

# Nets left in the detailed router's violations lose their wires and are
# routed again from new guides. A pin taken off and put back marks the net
# for the incremental global route.
set drc_nets {}
if {[file exists $::env(TGEN_ROUTE_DRC)]} {
    set handle [open $::env(TGEN_ROUTE_DRC)]
    foreach line [split [read $handle] "\n"] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} { dict set drc_nets $name 1 }
        }
    }
    close $handle
}
foreach name [dict keys $drc_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: net $name of the route's violations is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
puts "eco: [dict size $drc_nets] nets of the route's violations routed again"
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
tgen_sram_twin_out

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(TGEN_ECO)

# After
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
tgen_stage_report eco 1
