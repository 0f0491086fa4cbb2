# Stage figures: setup and hold at each loaded corner, cells and utilization
proc report_figures {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} name {setup hold} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
            lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $name $worst $total]
        }
        puts "$stage $corner: [join $figures {, }]"
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            incr cells
        }
    }
    puts "$stage: $cells cells, taps and fill aside"
    report_design_area
}
