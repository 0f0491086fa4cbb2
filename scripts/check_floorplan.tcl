# Floorplan and scan targets of one level, held against a placed database and the flow's settings
source flow/lib/session.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item ok figure} {
    puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $item $figure]
    if {!$ok} {
        incr ::failures
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
proc instances_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    return $found
}

# every bit of a port group on its planned edge
set die [$block getDieArea]
proc edge_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc check_side {patterns side} {
    set wrong {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                incr count
                if {[edge_of $bterm] ne $side} {
                    lappend wrong [$bterm getName]
                }
                break
            }
        }
    }
    result "pins $patterns" [expr {$count > 0 && ![llength $wrong]}] \
        "$count on the $side edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# routing layers: no signal pin and no supply wire above the level's top layer, supply pins on it
set expected_top [dict get {rru_bank M6 rru_top M7} $design]
result "top routing layer setting" [expr {$top_routing_layer eq $expected_top}] "$top_routing_layer, target $expected_top"
set top_level [[[ord::get_db_tech] findLayer $expected_top] getRoutingLevel]
set highest 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set highest [expr {max($highest, $level)}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
result "highest pin or supply layer" [expr {$highest <= $top_level}] "M$highest, at most $expected_top"
result "supply pins" [expr {[dict keys $supply_layers] eq $expected_top}] "on [dict keys $supply_layers]"

# scan: every flop with a scan twin swapped in, and eight chains once stitched
set plain [llength [lmap inst [$block getInsts] {expr {[string match DFFHQN* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
result "scan flops" [expr {$plain == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] SDFH, $plain DFFHQN left"
set stitched 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    # through the port buffer and any buffers or hold delay cells around it
    set net [$bterm getNet]
    set loads [$net getITerms]
    while {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [$net getITerms]
        set loads [lmap iterm $loads {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            incr stitched
            break
        }
    }
}
if {$stitched == 0} {
    result "scan chains" 1 "not stitched yet (placement stage), target $scan_chains"
} else {
    result "scan chains" [expr {$stitched == $scan_chains}] "$stitched stitched, target $scan_chains"
}

if {$design eq "rru_bank"} {
    # utilization at the floorplan stage: cells, with each DFFHQN counted as its
    # scan twin, over the rows, which leave out the SRAMs and their halos
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $::env(FLOORPLAN)
    set floorplan_block [[$floorplan getChip] getBlock]
    set cell_area 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set width [$master getWidth]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
            set width [[[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] getWidth]
        }
        set cell_area [expr {$cell_area + [um $width] * [um [$master getHeight]]}]
    }
    set row_area 0.0
    foreach row [$floorplan_block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set utilization [expr {100 * $cell_area / $row_area}]
    result "utilization at floorplan" [expr {abs($utilization - 46) <= 2}] [format "%.1f%%, target 46%%" $utilization]

    check_side {rsp_* post_*} north
    check_side {plc_* clk rst_n scan_*} south

    # SRAMs R0 in two columns on the east side, west-edge pins facing rows of logic
    # just beyond their 2 um halo
    set halo 2.0
    set srams [instances_of $macro_masters]
    set columns [lsort -unique [lmap inst $srams {[$inst getBBox] xMin}]]
    set facing 0
    foreach inst $srams {
        set box [$inst getBBox]
        set probe [odb::Rect]
        $probe init [expr {[$box xMin] - round(($halo + 0.5) * $dbu)}] [$box yMin] [expr {[$box xMin] - round($halo * $dbu)}] [$box yMax]
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $probe]} {
                incr facing
                break
            }
        }
    }
    set orientations [lsort -unique [lmap inst $srams {$inst getOrient}]]
    result "SRAM orientation" [expr {$orientations eq "R0" && [llength $srams] == 4}] "[llength $srams] in $orientations"
    result "SRAM columns" [expr {[llength $columns] == 2}] "[llength $columns]"
    result "SRAM pins facing logic" [expr {$facing == [llength $srams]}] "$facing of [llength $srams]"

    # ECO room among the bitmap row flops, and on their clock leaves once the tree is built
    source flow/lib/eco_room.tcl
    source flow/$design/clock.tcl
    set room [eco_room $block]
    result "ECO room in the loop cluster" [expr {[dict get $room free_um2] >= [dict get $room needed_um2]}] \
        [format "%.1f um2 free, %.1f um2 needed" [dict get $room free_um2] [dict get $room needed_um2]]
    if {[dict get $room leaves] == 0} {
        result "ECO room on clock leaves" 1 "no tree yet"
    } else {
        set spare [expr {$leaf_fanout_limit - [dict get $room widest_leaf]}]
        result "ECO room on clock leaves" [expr {$spare >= 3}] \
            "widest of [dict get $room leaves] leaves drives [dict get $room widest_leaf], limit $leaf_fanout_limit"
    }
} else {
    # die twice as wide as tall
    set ratio [expr {double([$die dx]) / [$die dy]}]
    result "die aspect" [expr {abs($ratio - 2) < 0.05}] [format "%.1f x %.1f um" [um [$die dx]] [um [$die dy]]]

    check_side {rsp_*} west
    check_side {plc_*} east
    check_side {post_* cpl_*} north
    check_side {apb_* scan_* clk rst_n} south

    # banks in one row, west to east, R0, with plain channels
    set banks [lmap name {u_bank0 u_bank1 u_bank2 u_bank3} {$block findInst $name}]
    set orientations [lsort -unique [lmap inst $banks {$inst getOrient}]]
    result "bank orientation" [expr {$orientations eq "R0"}] $orientations
    set rows [lsort -unique [lmap inst $banks {[$inst getBBox] yMin}]]
    result "banks in one row" [expr {[llength $rows] == 1}] "[llength $rows] distinct rows"

    # the monitor site: a hard placement blockage of 25 x 25 um between u_bank2 and u_bank3
    set keep_out ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && abs([um [$box getDX]] - 25) < 0.5 && abs([um [$box getDY]] - 25) < 0.5} {
            set keep_out $box
        }
    }
    result "keep-out defined" [expr {$keep_out ne ""}] "25 x 25 um placement blockage"
    if {$keep_out ne ""} {
        set bank2 [[lindex $banks 2] getBBox]
        set bank3 [[lindex $banks 3] getBBox]
        set between [expr {[$keep_out xMin] >= [$bank2 xMax] && [$keep_out xMax] <= [$bank3 xMin]}]
        set center_x [expr {([$keep_out xMin] + [$keep_out xMax]) / 2.0}]
        set off_center [expr {abs($center_x - ([$die xMin] + [$die xMax]) / 2.0) > 25 * $dbu}]
        set middle [expr {abs(([$keep_out yMin] + [$keep_out yMax]) / 2.0 - ([$bank2 yMin] + [$bank2 yMax]) / 2.0) < 1 * $dbu}]
        result "keep-out position" [expr {$between && $off_center && $middle}] \
            [format "centre (%.1f, %.1f) um" [um $center_x] [um [expr {([$keep_out yMin] + [$keep_out yMax]) / 2}]]]

        set intruders {}
        foreach inst [$block getInsts] {
            if {[overlaps [$inst getBBox] $keep_out]} {
                lappend intruders [$inst getName]
            }
        }
        result "keep-out free of cells" [expr {![llength $intruders]}] "[llength $intruders] cells [lrange $intruders 0 2]"

        set low_shapes 0
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} {
                            set via [$box getBlockVia]
                        }
                        set level [[$via getBottomLayer] getRoutingLevel]
                    } else {
                        set level [[$box getTechLayer] getRoutingLevel]
                    }
                    if {$level < 5 && [overlaps $box $keep_out]} {
                        incr low_shapes
                    }
                }
            }
        }
        set obstructed {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= [$keep_out xMin] && [$box yMin] <= [$keep_out yMin] && [$box xMax] >= [$keep_out xMax] && [$box yMax] >= [$keep_out yMax]} {
                lappend obstructed [[$box getTechLayer] getName]
            }
        }
        result "keep-out free of wires below M5" [expr {$low_shapes == 0}] "$low_shapes supply shapes"
        result "keep-out routing obstructions" [expr {[lsort $obstructed] eq {M1 M2 M3 M4}}] [lsort $obstructed]

        # channels between neighbouring banks, the monitor site aside
        set widest 0
        foreach west [lrange $banks 0 2] east [lrange $banks 1 3] {
            set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            if {[$east getName] eq "u_bank3"} {
                set gap [expr {$gap - 25}]
            }
            set widest [expr {max($widest, $gap)}]
        }
        result "bank channels" [expr {$widest < 12}] [format "widest %.1f um, under 12" $widest]

        # plain channels: no cell between neighbouring banks over the bank row's height
        set in_channels {}
        foreach west [lrange $banks 0 2] east [lrange $banks 1 3] {
            set x0 [[$west getBBox] xMax]
            set x1 [[$east getBBox] xMin]
            set y0 [[$west getBBox] yMin]
            set y1 [[$west getBBox] yMax]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {![[$inst getMaster] isBlock] && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                    lappend in_channels [$inst getName]
                }
            }
        }
        result "channels free of cells" [expr {![llength $in_channels]}] "[llength $in_channels] cells [lrange $in_channels 0 2]"
    }

    set orientations [lsort -unique [lmap inst [instances_of $macro_masters] {$inst getOrient}]]
    result "SRAM orientation" [expr {$orientations eq "R0"}] $orientations
}

if {$failures} {
    puts "check_floorplan: $failures targets missed on $::env(DATABASE)"
    exit 1
}
puts "check_floorplan: all targets met on $::env(DATABASE)"
