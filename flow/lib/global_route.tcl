# Stage 5a: global route, with timing judged and repaired on its parasitics
source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/$level/clock.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
# A reserve of 0.10 left the detailed router with thousands of violations
# after an hour on the first bank, so the reserve stays near the platform's.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.20

# Congestion stops the stage, so a written database has no overflow.
set route_options {}
if {[info exists route_critical_nets]} {
    lappend route_options -critical_nets_percentage $route_critical_nets
}
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
report_figures "global route, before repair"

# repair on routed wires, the enable free as after the tree
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# Routing pushed 27 slews over the limit of 0.32 ns at SS on the first routed
# bank, so this repair keeps a slew margin. A hold margin 10 ps above the tree's
# put 4,630 hold buffers in and cost 28 ps of setup on the inputs.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repaired netlist is routed afresh: an incremental route of its new
# buffers ran for half an hour in overflow passes, where a full one converges.
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion_repair.rpt -verbose {*}$route_options

# The detailed router follows this last route, so where the level asks for it
# the repair runs again on it, and its few new nets are routed incrementally.
if {[info exists repair_final_route] && $repair_final_route} {
    estimate_parasitics -global_routing
    report_figures "global route, before the second repair"
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_final.rpt
    check_placement -verbose
}
global_connect

# ASAP7's technology LEF has no antenna rules, so this finds nothing today.
if {[check_antennas] > 0} {
    repair_antennas -iterations 3
    check_antennas
}

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_figures "global route"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $build/5_1_grt_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded >> $build/5_1_grt_timing.rpt
# hold by endpoint, to hold the global route against the detailed one
report_checks -path_delay min -scenes ff -group_path_count 10000 -endpoint_path_count 1 -format end > $build/5_1_grt_hold.rpt
write_db $build/5_1_grt.odb
