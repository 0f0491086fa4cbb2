# Stage 6: fill, the final database, its DEF, netlist and parasitics
source flow/lib/session.tcl
source flow/lib/report.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]

# Fill goes into every gap of every row, taps stay where the floorplan put them.
# Each threshold voltage has its own implant, so each gets fill of its own.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Extraction drops the router's patches, so the layout is written first.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
report_figures "final"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $build/6_final_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded >> $build/6_final_timing.rpt
# hold by endpoint, to hold the global route against the detailed one
report_checks -path_delay min -scenes ff -group_path_count 10000 -endpoint_path_count 1 -format end > $build/6_final_hold.rpt
