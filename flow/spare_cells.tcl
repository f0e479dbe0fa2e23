# ==============================================================================
# spare_cells.tcl
# Spare cell groups in the base layers
# ==============================================================================

# Group contents, row by row from the bottom. Each row starts with a tie cell,
# so that no tied pin lies far from its tie.
set ::tgen_spare_rows {
    {tielo sdfrbpq sdfrbpq tielo}
    {tielo mux2 mux2 nand2 nand2 nor2 nor2 a21oi o21ai}
    {tielo inv inv xor2 buf tielo}
}
set ::tgen_spare_masters {
    sdfrbpq sg13g2_sdfrbpq_1
    nand2   sg13g2_nand2_2
    nor2    sg13g2_nor2_2
    inv     sg13g2_inv_2
    mux2    sg13g2_mux2_2
    a21oi   sg13g2_a21oi_2
    o21ai   sg13g2_o21ai_1
    xor2    sg13g2_xor2_1
    buf     sg13g2_buf_4
    tielo   sg13g2_tielo
}
set ::tgen_spare_tie_fanout 8

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

proc tgen_spare_overlaps {box boxes} {
    lassign $box xl yl xh yh
    foreach other $boxes {
        lassign $other ol ob oh ot
        if {$xl < $oh && $xh > $ol && $yl < $ot && $yh > $ob} { return 1 }
    }
    return 0
}

# Rows keyed by their lower edge, each a list of {xMin xMax site orient}
proc tgen_spare_rows {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return $rows
}

proc tgen_spare_row_at {rows y x width} {
    if {![dict exists $rows $y]} { return "" }
    foreach segment [dict get $rows $y] {
        lassign $segment xmin xmax site orient
        if {$x >= $xmin && $x + $width <= $xmax && ($x - $xmin) % $site == 0} { return $orient }
    }
    return ""
}

# Lower-left corner of the free footprint whose centre lies nearest the
# target, searched over rows and sites within the given radius.
proc tgen_spare_site {rows height width count target obstacles radius} {
    lassign $target tx ty
    set ys [lsort -integer [dict keys $rows]]
    set candidates {}
    foreach y $ys {
        set dy [expr {abs($y + $count * $height / 2 - $ty)}]
        if {$dy > $radius} continue
        lassign [lindex [dict get $rows $y] 0] origin - site
        set x0 [expr {$origin + (($tx - $width / 2 - $origin) / $site) * $site}]
        set steps [expr {($radius - $dy) / $site}]
        for {set step -$steps} {$step <= $steps} {incr step} {
            set x [expr {$x0 + $step * $site}]
            lappend candidates [list [expr {$dy + abs($x + $width / 2 - $tx)}] $x $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y
        set box [list $x $y [expr {$x + $width}] [expr {$y + $count * $height}]]
        if {[tgen_spare_overlaps $box $obstacles]} continue
        set orients {}
        for {set row 0} {$row < $count} {incr row} {
            set orient [tgen_spare_row_at $rows [expr {$y + $row * $height}] $x $width]
            if {$orient eq ""} break
            lappend orients $orient
        }
        if {[llength $orients] == $count} { return [list $x $y $orients] }
    }
    return ""
}

# ------------------------------------------------------------------------------
# One group
# ------------------------------------------------------------------------------

# Creates group NN with its centre as near the target as the rows allow, fixes
# it and ties every input low within the group. Returns the group's box.
proc tgen_spare_group {number target obstacles radius} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set prefix [format "spare_g%02d" $number]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]

    set widths {}
    foreach kinds $::tgen_spare_rows {
        set width 0
        foreach kind $kinds {
            incr width [[$db findMaster [dict get $::tgen_spare_masters $kind]] getWidth]
        }
        lappend widths $width
    }
    set width [tcl::mathfunc::max {*}$widths]
    set rows  [llength $::tgen_spare_rows]
    set site  [tgen_spare_site [tgen_spare_rows $block] $height $width $rows $target $obstacles $radius]
    if {$site eq ""} { error "spare_cells: no free site for $prefix near $target" }
    lassign $site x0 y0 orients

    # Cells
    set index [dict create]
    set ties  {}
    set gates {}
    set y $y0
    foreach kinds $::tgen_spare_rows orient $orients {
        set x $x0
        foreach kind $kinds {
            set master [$db findMaster [dict get $::tgen_spare_masters $kind]]
            set count  [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
            dict set index $kind [expr {$count + 1}]
            set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$count"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {$kind eq "tielo"} { lappend ties $inst } else { lappend gates $inst }
            incr x [$master getWidth]
        }
        incr y $height
    }

    # Ties, nearest first while a tie has room
    set pins {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
    }
    set nets {}
    set loads {}
    foreach tie $ties {
        set net [odb::dbNet_create $block "${prefix}_lo_[llength $nets]"]
        [$tie findITerm L_LO] connect $net
        lappend nets $net
        lappend loads 0
    }
    set ranked {}
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances {}
        foreach tie $ties {
            set tbox [$tie getBBox]
            lappend distances [expr {abs(([$tbox xMin] + [$tbox xMax]) / 2 - $px) + abs(([$tbox yMin] + [$tbox yMax]) / 2 - $py)}]
        }
        lappend ranked [list [tcl::mathfunc::min {*}$distances] $iterm $distances]
    }
    foreach item [lsort -integer -index 0 $ranked] {
        lassign $item nearest iterm distances
        set best -1
        for {set tie 0} {$tie < [llength $ties]} {incr tie} {
            if {[lindex $loads $tie] >= $::tgen_spare_tie_fanout} continue
            if {$best < 0 || [lindex $distances $tie] < [lindex $distances $best]} { set best $tie }
        }
        if {$best < 0} { error "spare_cells: $prefix has more tied pins than its ties can take" }
        $iterm connect [lindex $nets $best]
        lset loads $best [expr {[lindex $loads $best] + 1}]
    }

    return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $rows * $height}]]
}

# Supply pins first, since global_connect skips do-not-touch cells. The
# flip-flops stay touchable: a do-not-touch flip-flop stops the tree builder
# (ODB-0370), so every step leaves them out by name instead.
proc tgen_spare_protect {} {
    global_connect
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# ------------------------------------------------------------------------------
# Obstacles
# ------------------------------------------------------------------------------

# Placement blockages (the SRAM halos and the keep-out), SRAMs with a margin
# for their pin-edge wiring, and fixed cells
proc tgen_spare_obstacles {margin} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        } elseif {[$inst isFixed]} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# ------------------------------------------------------------------------------
# Regions and grid
# ------------------------------------------------------------------------------

# The south region lies below the SRAM strips. Columns lie between strips
# that stand farther apart than a channel, and a keep-out in the corner of a
# column leaves a region below it and one beside it.
proc tgen_spare_regions {} {
    set block   [ord::get_db_block]
    set core    [$block getCoreArea]
    set channel [expr {50 * [$block getDbUnitsPerMicron]}]
    set strips  {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box getDY] > [$box getDX]} {
            lappend strips [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
        }
    }
    if {![llength $strips]} { error "spare_cells: no SRAM strips found" }
    set strips [lsort -integer -index 0 $strips]
    set bottom [tcl::mathfunc::min {*}[lmap strip $strips {lindex $strip 2}]]

    set regions [list [list south [$core xMin] [$core yMin] [$core xMax] $bottom]]
    set edges [concat [list [list [$core xMin] [$core xMin]]] $strips [list [list [$core xMax] [$core xMax]]]]
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set west [lindex $edges $index-1 1]
        set east [lindex $edges $index 0]
        if {$east - $west > $channel} {
            lappend regions [list column_[llength $regions] $west $bottom $east [$core yMax]]
        }
    }

    set large [expr {100 * [$block getDbUnitsPerMicron]}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box getDX] < $large || [$box getDY] < $large} continue
        set kept {}
        foreach region $regions {
            lassign $region name xl yl xh yh
            if {[$box xMin] >= $xh || [$box xMax] <= $xl || [$box yMin] >= $yh || [$box yMax] <= $yl} {
                lappend kept $region
            } elseif {[$box xMax] >= $xh && [$box yMax] >= $yh && [$box xMin] > $xl && [$box yMin] > $yl} {
                lappend kept [list ${name}_below $xl $yl $xh [$box yMin]]
                lappend kept [list ${name}_beside $xl [$box yMin] [$box xMin] $yh]
            } else {
                error "spare_cells: blockage at [$box xMin] [$box yMin] does not cut the corner of $name"
            }
        }
        set regions $kept
    }
    return $regions
}

# Fewest groups whose grid keeps the corners of each grid cell within the
# limit of its centre
proc tgen_spare_grid {width height limit} {
    set best ""
    for {set columns 1} {$columns <= 64} {incr columns} {
        set room [expr {$limit - $width / (2.0 * $columns)}]
        if {$room <= 0} continue
        set rows [expr {int(ceil($height / (2.0 * $room)))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    return $best
}

# Centre of the densest 100 um bin of a unit's cells
proc tgen_spare_unit_target {pattern except} {
    set block [ord::get_db_block]
    set bin   [expr {100 * [$block getDbUnitsPerMicron]}]
    set cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [[$inst getMaster] isBlock]} continue
        set skip 0
        foreach other $except { if {[string match $other $name]} { set skip 1 } }
        if {$skip} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend cells "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
    }
    if {![dict size $cells]} { error "spare_cells: no cells match $pattern" }
    set densest ""
    dict for {key members} $cells {
        if {$densest eq "" || [llength $members] > [llength [dict get $cells $densest]]} { set densest $key }
    }
    set members [dict get $cells $densest]
    set count [llength $members]
    return [list [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / double($count))}] \
                 [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double($count))}]]
}

# ------------------------------------------------------------------------------
# Every group
# ------------------------------------------------------------------------------

proc tgen_spare_build {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {$::env(TGEN_SPARE_REACH) * $dbu}]
    set limit [expr {($::env(TGEN_SPARE_REACH) - $::env(TGEN_SPARE_ALLOWANCE)) * $dbu}]
    set report {}

    # Grid targets by region
    set targets {}
    foreach region [tgen_spare_regions] {
        lassign $region name xl yl xh yh
        lassign [tgen_spare_grid [expr {$xh - $xl}] [expr {$yh - $yl}] $limit] columns rows
        lappend report [format "region %-16s %8.2f %8.2f %8.2f %8.2f  grid %d x %d" $name \
            [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] [expr {$xh / double($dbu)}] [expr {$yh / double($dbu)}] \
            $columns $rows]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend targets [list $name \
                    [expr {$xl + round(($column + 0.5) * ($xh - $xl) / $columns)}] \
                    [expr {$yl + round(($row + 0.5) * ($yh - $yl) / $rows)}]]
            }
        }
    }

    # Units where functional fixes land
    foreach pattern $::env(TGEN_SPARE_UNITS) {
        lappend targets [list [lindex [split $pattern /] 0] {*}[tgen_spare_unit_target $pattern $::env(TGEN_SPARE_UNITS_EXCEPT)]]
    }

    # Groups
    set margin    [expr {$::env(TGEN_SPARE_SRAM_MARGIN) * $dbu}]
    set spacing   [expr {$::env(TGEN_SPARE_SPACING) * $dbu}]
    set radius    [expr {$::env(TGEN_SPARE_SEARCH) * $dbu}]
    set obstacles [tgen_spare_obstacles $margin]
    set centres   {}
    set number    0
    foreach target $targets {
        lassign $target name tx ty
        set box [tgen_spare_group $number [list $tx $ty] $obstacles $radius]
        lassign $box xl yl xh yh
        lappend obstacles [list [expr {$xl - $spacing}] [expr {$yl - $spacing}] [expr {$xh + $spacing}] [expr {$yh + $spacing}]]
        set cx [expr {($xl + $xh) / 2}]
        set cy [expr {($yl + $yh) / 2}]
        lappend centres [list $cx $cy]
        lappend report [format "group spare_g%02d  %-16s target %8.2f %8.2f  centre %8.2f %8.2f  moved %6.2f" \
            $number $name [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {(abs($cx - $tx) + abs($cy - $ty)) / double($dbu)}]]
        incr number
    }
    tgen_spare_protect

    # Reach of every standard cell of the function to the nearest centre.
    # Global placement leaves a few cells in channels without rows, which
    # legalization moves out, so those are counted apart.
    set rows [tgen_spare_rows $block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ys [lsort -integer [dict keys $rows]]
    set worst 0
    set worst_cell ""
    set area 0
    set off_rows 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[string match spare_* $name]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            continue
        }
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] ||
            [string match sg13g2_decap* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [lindex $ys [expr {max(0, [lsearch -integer -bisect $ys $y])}]]
        set covered 0
        foreach segment [dict get $rows $row] {
            if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} { set covered 1 }
        }
        if {!$covered || $y >= $row + $height} {
            incr off_rows
            continue
        }
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} { set worst $nearest; set worst_cell $name }
    }
    lappend report [format "groups %d, spare area %.1f um2, worst reach %.2f um at %s, %d cells off the rows" \
        $number $area [expr {$worst / double($dbu)}] $worst_cell $off_rows]

    set handle [open $::env(REPORTS_DIR)/spare_cells.txt w]
    puts $handle [join $report \n]
    close $handle
    puts "spare_cells: [lindex $report end]"
    if {$worst > $reach} {
        error "spare_cells: $worst_cell lies [expr {$worst / double($dbu)}] um from the nearest group"
    }
}
