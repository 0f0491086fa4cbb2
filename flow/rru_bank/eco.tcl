# Functional ECO of the routed bank: the patch placed on the base database and routed
source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/$level/clock.tcl
set base $::env(BASE_BUILD)
set edit_file $::env(ECO_EDITS)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# Placement estimates throughout: with the extracted wires loaded, the
# repair would build its buffer trees from global routes, which a routed
# block does not hold (RSZ-0074), and estimates cannot be read on top of them.
estimate_parasitics -placement
report_figures "base, before the ECO"

proc terminals {net} {
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

remove_fillers

# cells and connections as routed
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [terminals $net]
    }
}
set base_cells [llength [lmap name [dict keys $placed] {expr {[string match TAPCELL* [lindex [dict get $placed $name] 0]] ? [continue] : $name}}]]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment M2-$top_routing_layer 0.20
global_route -start_incremental

# The patch
# The edits come from the comparison of the resynthesized netlist with this
# database, and are made once the incremental route watches the block.
set stream [open $edit_file]
set edits [split [string trimright [read $stream] \n] \n]
close $stream
set rectified {}
set removed_by_patch 0
foreach kind {net inst connect remove remove_net rectified} {
    foreach edit $edits {
        if {[lindex $edit 0] ne $kind} {
            continue
        }
        switch $kind {
            net {
                odb::dbNet_create $block [lindex $edit 1]
            }
            inst {
                lassign $edit kind name master x y
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            connect {
                lassign $edit kind name pin net
                set iterm [[$block findInst $name] findITerm $pin]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                if {$net ne ""} {
                    $iterm connect [$block findNet $net]
                }
            }
            remove {
                odb::dbInst_destroy [$block findInst [lindex $edit 1]]
                incr removed_by_patch
            }
            remove_net {
                odb::dbNet_destroy [$block findNet [lindex $edit 1]]
            }
            rectified {
                lappend rectified [lrange $edit 1 end]
            }
        }
    }
}
set new_flops {}
foreach edit $edits {
    if {[lindex $edit 0] eq "inst" && [string match SDFH* [lindex $edit 2]]} {
        dict set new_flops [lindex $edit 1] [$block findInst [lindex $edit 1]]
    }
}
puts "eco patch: [llength [lsearch -all -index 0 $edits inst]] cells added, $removed_by_patch removed, new registers [dict keys $new_flops]"

# Clock leaves
# Each new flop goes on the root tree's leaf nearest its cone whose fanout
# stays within the limit, so no tree cell is added or moved.
proc on_root {net root} {
    while {$net ne $root} {
        if {$net eq "NULL"} {
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set root [[$block findBTerm clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
    if {[llength $sinks] && [on_root $net $root]} {
        set x 0
        set y 0
        foreach sink $sinks {
            lassign [center $sink] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        dict set leaves [$net getName] [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}] [expr {[llength [$net getITerms]] - 1}]]
    }
}

# base chains as listed after the tree
set listing {}
set chain_length {}
set stream [open $base/scan_chains_cts.txt]
foreach line [split [read $stream] \n] {
    if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position flop leaf]} {
        dict set listing $flop [list $chain $position]
        dict incr chain_length $chain
    }
}
close $stream

set clocked {}
set chained {}
set added_to_chain {}
dict for {name flop} $new_flops {
    # place: the centre of the cone's drivers and the loads
    set x 0
    set y 0
    set count 0
    foreach iterm [concat [[[$flop findITerm D] getNet] getITerms] [[[$flop findITerm QN] getNet] getITerms]] {
        if {[$iterm getInst] ne $flop} {
            lassign [center [$iterm getInst]] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            incr count
        }
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED

    set best ""
    set best_distance 1e12
    dict for {leaf entry} $leaves {
        lassign $entry leaf_x leaf_y fanout
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$fanout < $leaf_fanout_limit && $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_net [$block findNet $best]
    [$flop findITerm CLK] connect $leaf_net
    dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
    dict set clocked $name [list $best [format %.1f [expr {$best_distance / double($dbu)}]] [lindex [dict get $leaves $best] 2]]

    # Scan: in front of the nearest flop of the same leaf, preferring the
    # shorter chains and a chain no other new flop has joined.
    set best_flop ""
    set best_cost 1e12
    foreach iterm [$leaf_net getITerms] {
        set inst [$iterm getInst]
        set other [$inst getName]
        if {![dict exists $listing $other]} {
            continue
        }
        lassign [dict get $listing $other] chain position
        lassign [center $inst] other_x other_y
        set cost [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {[dict get $chain_length $chain] % 2 == 0} {
            set cost [expr {$cost + 100 * $dbu}]
        }
        if {[dict exists $added_to_chain $chain]} {
            set cost [expr {$cost + 1000 * $dbu}]
        }
        if {$cost < $best_cost} {
            set best_flop $inst
            set best_cost $cost
        }
    }
    set scan_input [$best_flop findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $previous
    $scan_input connect [[$flop findITerm QN] getNet]
    lassign [dict get $listing [$best_flop getName]] chain position
    dict incr added_to_chain $chain
    dict set chained $name [list $chain $position [$best_flop getName]]
    puts "eco scan: $name on $best ([lindex [dict get $clocked $name] 2] sinks), chain $chain ahead of [$best_flop getName] at position $position"
}

# SDFH has only QN, so a chain with an odd number of new flops would shift
# inverted. Its end driver changes between buffer and inverter of the same drive.
set swapped_ends {}
dict for {chain count} $added_to_chain {
    if {$count % 2 == 0} {
        continue
    }
    set driver [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^INV(x\d+_ASAP7_75t_\w+)$} $master -> tail]} {
        set twin BUF$tail
    } elseif {[regexp {^BUF(x\d+_ASAP7_75t_\w+)$} $master -> tail]} {
        set twin INV$tail
    } else {
        error "eco scan: chain $chain ends on $master"
    }
    $driver swapMaster [$db findMaster $twin]
    lappend swapped_ends "[$driver getName] $master -> $twin"
    puts "eco scan: chain $chain end driver [$driver getName] $master -> $twin"
}

# chain listing with the new flops
set stream [open $base/scan_chains_cts.txt]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set inserted {}
dict for {name entry} $chained {
    lassign $entry chain position before
    dict set inserted $before [list $name [lindex [dict get $clocked $name] 0]]
}
set output [open $build/scan_chains_cts.txt w]
set shift {}
foreach line $lines {
    if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position flop leaf]} {
        puts $output $line
        continue
    }
    set offset [expr {[dict exists $shift $chain] ? [dict get $shift $chain] : 0}]
    if {[dict exists $inserted $flop]} {
        lassign [dict get $inserted $flop] name new_leaf
        puts $output "$chain [expr {$position + $offset}] $name $new_leaf"
        dict incr shift $chain
        incr offset
    }
    puts $output "$chain [expr {$position + $offset}] $flop $leaf"
}
close $output

# Legalize
# Cells as routed are held while the new ones, the swapped chain ends and
# cells the repair resizes find sites, the new ones in the room the floorplan
# kept beside the bitmap loop.
proc legalize {block placed} {
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
            && [[$inst getMaster] getName] eq [lindex [dict get $placed $name] 0]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize $block $placed
report_figures "patched and placed"

# Repair
# The patch puts up to 35 loads on a gate of the new netlist, mostly of
# drive x1, and the row write now passes the error close, which costs the
# bitmap's write path about 65 ps at SS. Slews and setup are repaired with
# the enable free as at global route, and hold after them.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 25
repair_timing -hold -setup_margin 25 -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
legalize $block $placed

source flow/lib/eco_room.tcl
set room [eco_room $block]
lassign [dict get $room box] room_x_min room_y_min room_x_max room_y_max
set in_room 0
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        lappend new_cells $inst
        lassign [center $inst] x y
        if {$x >= $room_x_min * $dbu && $x <= $room_x_max * $dbu && $y >= $room_y_min * $dbu && $y <= $room_y_max * $dbu} {
            incr in_room
        }
    }
}
puts "eco place: [llength $new_cells] new cells, $in_room of them in the loop's room"

# timing of the repaired netlist, new nets without parasitics yet
report_figures "repaired"

# nets that are new or have other pins than as routed, and nets on moved cells
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $connected $name] || [dict get $connected $name] ne [terminals $net])} {
        dict set rerouted $name $net
    }
}
set reconnected [dict size $rerouted]
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
    } else {
        lassign [dict get $placed $name] old_master location orient
        if {[[$inst getMaster] getName] ne $old_master} {
            incr resized
        }
        if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            if {[[$inst getMaster] getName] eq $old_master} {
                continue
            }
        } else {
            incr moved
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
set removed [llength [lmap name [dict keys $placed] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
set on_cells [expr {[dict size $rerouted] - $reconnected}]

# The router leaves a wire cut where a worker's edge crosses a pin of the net,
# and a later route stops with DRT-1231 on such a pin (see the timing ECO).
# Those nets are rebuilt as well.
set grid [$block getGCellGrid]
set grid_x {}
foreach x [$grid getGridX] {
    dict set grid_x $x 1
}
set grid_y {}
foreach y [$grid getGridY] {
    dict set grid_y $y 1
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $rerouted [$net getName]]} {
        continue
    }
    set boxes [lmap pin [concat [$net getITerms] [$net getBTerms]] {$pin getBBox}]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        lassign [$decoder getPoint] x y
        if {![dict exists $grid_x $x] && ![dict exists $grid_y $y]} {
            continue
        }
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                dict set rerouted [$net getName] $net
            }
        }
    }
}
set cut [expr {[dict size $rerouted] - $reconnected - $on_cells}]

dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set limit [expr {int(0.02 * $base_cells)}]
puts "eco cells: $added added, $removed removed, $moved moved, $resized resized of $base_cells, limit $limit added or moved"
puts "eco nets: [dict size $rerouted] rerouted, $reconnected with other pins, $on_cells on changed cells, $cut cut on a pin"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Detailed route at eight threads, the rest of the script at four
set_thread_count 8
set_routing_layers -signal M2-$top_routing_layer
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1
set_thread_count 4
check_antennas

set summary [open $build/eco_cells.txt w]
puts $summary "base_cells $base_cells"
puts $summary "added $added"
puts $summary "removed $removed"
puts $summary "moved $moved"
puts $summary "resized $resized"
puts $summary "removed_by_patch $removed_by_patch"
puts $summary "rerouted [dict size $rerouted]"
foreach entry $rectified {
    puts $summary "rectified $entry"
}
dict for {name entry} $clocked {
    puts $summary "clock $name [lindex $entry 0] distance_um [lindex $entry 1] sinks [lindex $entry 2]"
}
dict for {name entry} $chained {
    puts $summary "chain $name $entry"
}
foreach line $swapped_ends {
    puts $summary "chain_end $line"
}
puts $summary "room_cells $in_room of [llength $new_cells]"
close $summary
if {$added + $moved > $limit} {
    error "eco cells: [expr {$added + $moved}] cells added or moved, over the limit of $limit"
}

write_db $build/5_2_route.odb
