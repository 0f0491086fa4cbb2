# Stage 6a: timing ECO on the routed and filled database
#
# Setup and hold misses that remain after detailed routing are repaired on the
# extracted wires. Only the cells that the repair adds or changes move, the
# wires of their nets are rebuilt by an incremental global and detailed route,
# and every other wire stays as routed.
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

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment M2-$top_routing_layer 0.20
global_route -start_incremental

# Repair with the enable free, as at global route. The margins allow for the
# difference between this extraction and sign-off's.
set eco_setup_margin 10
set eco_hold_margin 10
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

# Cells as routed are held while the new and changed ones are legalised.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $before $name] master location orient
        if {[[$inst getMaster] getName] eq $master} {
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

# wires of every net with a new, resized or moved cell on it
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco timing: $changed_cells cells new or changed, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt

set_routing_layers -signal M2-$top_routing_layer
detailed_route -output_drc $build/6_eco_route_drc.rpt -verbose 1
check_antennas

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
report_figures "final, after the timing ECO"
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $build/6_eco_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded >> $build/6_eco_timing.rpt
