# rru_top stage 3: scan swap and placement, with the ingress credit registers held at the west pins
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

# ingress credit registers
# rsp_tready and the ingress clock gate's enable are a few gates from
# rsp_tvalid and from these registers, which the pop return from the east edge
# also feeds. Left free, the placer put them 195 um from the west pins (top-cts-6),
# and the path from rsp_tvalid to the gate's enable missed by 104 ps. They are
# held beside rsp_tready through global placement and legalized with the rest.
set ready_box [[lindex [[$block findBTerm rsp_tready] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # the count register takes the name of the top's staging_used net
    if {[string match {staging_used*_reg} $name] || $name in {u_ingress.spent_reg u_ingress.ready_q_reg}} {
        set index [llength $held]
        $inst setLocation [expr {round((5.0 + ($index % 3) * 2.0) * $dbu)}] \
            [expr {[$ready_box yMin] + round((($index / 3) * 0.54 - 1.62) * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
if {[llength $held] != 9} {
    error "place: [llength $held] ingress credit registers found, 9 expected"
}

global_placement -timing_driven -density 0.60
foreach inst $held {
    $inst setPlacementStatus PLACED
}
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
