# Bank abstract for the top: the LEF, or the Liberty view of the one corner loaded
source flow/lib/session.tcl
read_db $build/3_place.odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
    exit
}

# The view's arcs count from the ports, so the SDC has no driving cells, and
# the clock source latency stays out of them.
read_sdc $build/abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
