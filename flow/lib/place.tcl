# Stage 3: scan swap and placement of one level
source flow/lib/session.tcl
read_db $build/2_floorplan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]

source flow/lib/scan_swap.tcl
global_connect

# SLVT is kept for timing repair after the clock tree
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
buffer_ports

global_placement -timing_driven -density 0.60
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at the slow corner, with the SDC's derates
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $build/3_place_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 >> $build/3_place_timing.rpt
report_worst_slack -max
report_tns -max
report_design_area

# threshold voltage mix, SLVT at most a quarter of the cells
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_counts $vt
    }
}
puts "cells by Vt: LVT [dict get $vt_counts L], RVT [dict get $vt_counts R], SLVT [dict get $vt_counts SL]"

write_db $build/3_place.odb
