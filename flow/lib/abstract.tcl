# Bank abstract for the top: the LEF, or the Liberty view of the one corner loaded
source flow/lib/session.tcl
set database $::env(DATABASE)
set routed [expr {[file rootname [file tail $database]] eq "6_final"}]
read_db $database

# Views are written beside the old ones and then renamed, because the top's
# stages may be reading them.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef.new
    file rename -force $build/$design.lef.new $build/$design.lef
    exit
}

# The view's arcs count from the ports, so the SDC has no driving cells, and
# the clock source latency stays out of them. A bank with its tree built is
# timed with propagated clocks, on extracted wires once routed, and on
# global-route or placement estimates for early top work.
set stage [file rootname [file tail $database]]
if {$stage in {4_cts 5_1_grt 5_2_route 6_final}} {
    set ::clock_tree_built 1
}
read_sdc $build/abstract.sdc
source $platform/setRC.tcl
if {$routed} {
    read_spef [file rootname $database].spef
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# clock edge at the bank pin
# The bank's first clock buffer takes 33 ps longer on a 230 ps edge, which
# top-route-1 delivered to u_bank3, than on an ideal one. The views take the
# clock slew limit (60 ps) for the clock-to-output arcs and hold checks and a
# sharp edge (20 ps) for the setup checks, and the top's tree must drive each
# bank pin from a buffer beside it to stay within that.
set_input_transition -min 20 [get_ports clk]
set_input_transition -max 60 [get_ports clk]

write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib.new

# input slew limit
# The model's input pins come without a slew limit, so neither the top's repair
# nor sign-off would see a net into the bank that is slower than the 320 ps
# that the bank's first cells are characterized for.
set file [open $build/${design}_$corners.lib.new]
set text [read $file]
close $file
set text [string map {"direction : input;" "direction : input;\n      max_transition : 320;"} $text]
set file [open $build/${design}_$corners.lib.new w]
puts -nonewline $file $text
close $file
file rename -force $build/${design}_$corners.lib.new $build/${design}_$corners.lib
