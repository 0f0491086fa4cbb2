# Stage 5b: detailed route of a globally routed level
source flow/lib/session.tcl
source flow/lib/report.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl

set_routing_layers -signal M2-$top_routing_layer
detailed_route -output_drc $build/5_2_route_drc.rpt -save_guide_updates -verbose 1
check_antennas
write_db $build/5_2_route.odb
