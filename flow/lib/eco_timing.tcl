# Stage 6a: timing ECO on the routed and filled database
#
# Setup and hold misses that remain after detailed routing are repaired on the
# extracted wires. Only the cells that the repair adds or changes move, the
# wires of the nets it touches are rebuilt by an incremental global and
# detailed route, and every other wire stays as routed.
source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/$level/clock.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extracted wires for every net. Placement estimates read on top of them stop
# the repair with EST-0104.
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
report_figures "routed, before the timing ECO"

# A VT twin has the same pins and obstructions as the cell it replaces, so its
# wires stay.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

proc terminals {net} {
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment M2-$top_routing_layer 0.20
global_route -start_incremental

# A level's own edits (ECO_STEP) take the place of the timing repair in a
# round of their own, so that the repair after them reads their wires as
# extracted.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "timing"}]
if {$step ne "timing"} {
    source flow/$level/eco_$step.tcl
} else {
    # Repair with the enable free, as at global route. The margins allow for
    # the difference between this extraction and sign-off's.
    set eco_setup_margin 10
    set eco_hold_margin 10
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    # Rebuffering and buffer removal build their trees from global routes, and
    # on a routed block the global router holds routes only for the nets that
    # it has rerouted itself. A driver with a load in its own gcell then stops
    # the repair with RSZ-0074, so both moves are left out.
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal
    repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
    report_figures "after the timing ECO's repair"
}

# Cells as routed, VT swaps among them, are held while the new, resized and
# moved ones are legalised.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $placed $name] master location
        if {[footprint [[$inst getMaster] getName]] eq [footprint $master] && [$inst getLocation] eq $location} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets that are new or have other pins than as routed
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $connected $name] || [dict get $connected $name] ne [terminals $net])} {
        dict set rerouted $name $net
    }
}
set reconnected [dict size $rerouted]

# nets on a cell that is new, resized or moved
set added 0
set swapped 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $placed $name]} {
        incr added
    } else {
        lassign [dict get $placed $name] old_master location orient
        if {[footprint $master] eq [footprint $old_master] && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            if {$master ne $old_master} {
                incr swapped
            }
            continue
        }
        incr changed
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
set on_cells [expr {[dict size $rerouted] - $reconnected}]

# The router leaves a wire cut where a worker's edge crosses a pin of the net,
# and a cut end read back from the database counts as a pin connection. A later
# route with a worker edge on the same gcell line then stops with DRT-1231 when
# none of the pin's access points lies on its side. The wires of every net with
# such a cut on one of its pins are rebuilt as well, if anything is rerouted.
if {[dict size $rerouted]} {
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
}
set cut [expr {[dict size $rerouted] - $reconnected - $on_cells}]

dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco $step: $added cells added, $changed resized or moved, $swapped VT swaps in place"
puts "eco $step: [dict size $rerouted] nets rerouted, $reconnected with other pins, $on_cells on changed cells, $cut cut on a pin"
global_route -end_incremental -congestion_report_file $build/6_eco_${step}_congestion.rpt

if {[dict size $rerouted]} {
    set_routing_layers -signal M2-$top_routing_layer
    detailed_route -output_drc $build/6_eco_${step}_route_drc.rpt -verbose 1
    check_antennas
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
set_case_analysis 0 [get_ports scan_en]
report_figures "final, after the routed ECO ($step)"
set paths [open $build/6_eco_$step.rpt w]
close $paths
foreach {side corner} {max ss min ff} {
    if {$corner in $corners} {
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock_expanded >> $build/6_eco_$step.rpt
    }
}
