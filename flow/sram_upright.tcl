# ==============================================================================
# sram_upright.tcl
# Upright SRAM twin for placement
# ==============================================================================

# The global and detailed placers take an SRAM's pin offsets from its
# unrotated master: with the strips at R90 and MXR90 they pulled the cells of
# two-pin SRAM nets a median 720 um from the real pins (run r14, 3_3_place_gp),
# towards where the pins would lie unrotated. During placement each upright
# SRAM is therefore a twin drawn upright, placed without rotation so that
# every pin lands where the kit's rotated pin lies, and the kit's SRAM with
# its own orientation is put back after detailed placement.

set ::tgen_upright_kit  RM_IHPSG13_1P_64x64_c2_bm_bist
set ::tgen_upright_twin RM_IHPSG13_1P_64x64_c2_bm_bist_r90

proc tgen_upright_pins {inst} {
    set pins {}
    foreach name {A_DIN[0] A_DOUT[63] A_ADDR[5] A_CLK} {
        set box [[$inst findITerm $name] getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $pins
}

# Tries each unrotated orientation and keeps the one that puts the pins where
# they were. Ends with an error if none does.
proc tgen_upright_swap {inst master orients} {
    set box    [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    set pins   [tgen_upright_pins $inst]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    if {![$inst swapMaster $master]} { error "sram_upright: cannot swap [$inst getName] to [$master getName]" }
    foreach orient $orients {
        $inst setOrient $orient
        $inst setLocation {*}$corner
        set moved [$inst getBBox]
        if {[list [$moved xMin] [$moved yMin]] eq $corner && [tgen_upright_pins $inst] eq $pins} {
            $inst setPlacementStatus $status
            return $orient
        }
    }
    error "sram_upright: no orientation of [$master getName] keeps the pins of [$inst getName]"
}

proc tgen_sram_upright_in {} {
    set db   [ord::get_db]
    set twin [$db findMaster $::tgen_upright_twin]
    if {$twin eq "NULL"} {
        set views $::env(TGEN_BUILD)/views
        read_lef -library $views/$::tgen_upright_twin.lef
        set twin [$db findMaster $::tgen_upright_twin]
    }
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tgen_upright_kit} continue
        if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
        set orient [$inst getOrient]
        odb::dbStringProperty_create $inst tgen_upright_orient $orient
        set twin_orient [tgen_upright_swap $inst $twin {R0 MX MY R180}]
        puts "sram_upright: [$inst getName] $orient placed as $::tgen_upright_twin $twin_orient"
        incr swapped
    }
    puts "sram_upright: $swapped SRAMs placed as their upright twin"
}

proc tgen_sram_upright_out {} {
    set kit [[ord::get_db] findMaster $::tgen_upright_kit]
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::tgen_upright_twin} continue
        set property [odb::dbStringProperty_find $inst tgen_upright_orient]
        if {$property eq "NULL"} { error "sram_upright: [$inst getName] has no recorded orientation" }
        set orient [$property getValue]
        tgen_upright_swap $inst $kit [list $orient]
        odb::dbProperty_destroy $property
        incr restored
    }
    set twin [[ord::get_db] findMaster $::tgen_upright_twin]
    if {$twin ne "NULL"} {
        odb::dbLib_destroy [$twin getLib]
    }
    puts "sram_upright: $restored SRAMs restored to the kit's abstract"
}
