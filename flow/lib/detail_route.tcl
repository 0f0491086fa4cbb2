# Stage 5b: detailed route of a globally routed level
source flow/lib/session.tcl
source flow/lib/report.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl

set_routing_layers -signal M2-$top_routing_layer
# The router's result does not depend on its thread count: the bank's route
# from the same global route at 14 threads equalled the one at 8 byte for byte,
# in 10.8 minutes against 23.8 (runs/clean_rebuild.rst). It takes DRT_THREADS
# where given; the session's other steps keep THREADS.
if {[info exists ::env(DRT_THREADS)]} {
    set_thread_count $::env(DRT_THREADS)
}
detailed_route -output_drc $build/5_2_route_drc.rpt -save_guide_updates -verbose 1
check_antennas
write_db $build/5_2_route.odb
