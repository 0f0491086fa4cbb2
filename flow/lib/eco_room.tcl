# ECO room of the bitmap loop: free sites among its row flops, and room on their clock leaves
proc eco_room {block} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set flops [lmap inst [$block getInsts] {expr {[string match u_loop.bitmap* [$inst getName]] ? $inst : [continue]}}]
    set x_min [expr {2 ** 31}]
    set y_min $x_min
    set x_max 0
    set y_max 0
    foreach inst $flops {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    proc overlap {box x_min y_min x_max y_max} {
        set dx [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
        set dy [expr {min([$box yMax], $y_max) - max([$box yMin], $y_min)}]
        expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
    }

    # Row area in the box, less every cell but fill, which an ECO removes.
    set free 0.0
    foreach row [$block getRows] {
        set free [expr {$free + [overlap [$row getBBox] $x_min $y_min $x_max $y_max]}]
    }
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        set free [expr {$free - [overlap [$inst getBBox] $x_min $y_min $x_max $y_max]}]
    }
    set free [expr {$free / $dbu / $dbu}]

    # What the ECO needs: 50 two-input gates and three scan flops, twice over
    # so that the legalizer finds them places next to their nets.
    set gate [$db findMaster NAND2x1_ASAP7_75t_R]
    set flop [$db findMaster SDFHx1_ASAP7_75t_L]
    set needed [expr {2.0 * (50 * [$gate getWidth] * [$gate getHeight] + 3 * [$flop getWidth] * [$flop getHeight]) / $dbu / $dbu}]

    # clock leaves of the row flops and their fanout
    set leaves {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne ""} {
            dict set leaves [$driver getName] [expr {[llength [$net getITerms]] - 1}]
        }
    }
    set fanouts [dict values $leaves]
    set widest [expr {[llength $fanouts] ? [tcl::mathfunc::max {*}$fanouts] : 0}]

    list flops [llength $flops] \
        box [lmap value [list $x_min $y_min $x_max $y_max] {expr {double($value) / $dbu}}] \
        free_um2 $free needed_um2 $needed leaves [dict size $leaves] widest_leaf $widest
}

# run on its own from make, which names the database
if {[info exists ::env(ECO_ROOM)]} {
    source flow/lib/session.tcl
    source flow/$level/clock.tcl
    read_db $::env(DATABASE)
    set room [eco_room [ord::get_db_block]]
    puts [format "ECO room: %d bitmap row flops in (%.1f %.1f) to (%.1f %.1f) um" \
        [dict get $room flops] {*}[dict get $room box]]
    puts [format "ECO room: %.1f um2 of free sites, %.1f um2 needed" [dict get $room free_um2] [dict get $room needed_um2]]
    puts [format "ECO room: %d clock leaves, widest fanout %d against a limit of %d, room for %d flops" \
        [dict get $room leaves] [dict get $room widest_leaf] $leaf_fanout_limit [expr {$leaf_fanout_limit - [dict get $room widest_leaf]}]]
}
