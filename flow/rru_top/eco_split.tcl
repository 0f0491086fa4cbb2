# Routed repair of slow data nets of the top, sourced by the routed ECO ahead
# of its legalisation and incremental route. Judged at SS.
#
# After the clock round, 23 pins stayed over the 0.32 ns limit at TT although
# their drivers had been doubled: the slew on these nets is set by the wire
# (a 68-load select net of 64 fF in the north band, bank inputs 100 um from
# their driver), so each slow net's loads are split into groups, and each
# group gets a buffer of its own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_figures "routed, before the load split"

proc pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# nets over 0.30 ns at SS
set_max_transition 300 [current_design]
report_check_types -max_slew -violators > $build/6_eco_split_slew.rpt
set_max_transition 320 [current_design]
set slow {}
set stream [open $build/6_eco_split_slew.rpt]
foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        set net [get_nets -of_objects [get_pins $pin]]
        if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
            dict set slow [get_full_name $net] 1
        }
    }
}
close $stream

# Loads are grouped by 20 um squares, and a square of more than 12 loads is
# cut into runs of 12 along its longer side. A group within 60 um of the
# driver gets its buffer at its centre, a farther one halfway to it, so that
# neither wire is long.
set added 0
foreach name [dict keys $slow] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "eco split: $name has no single driver, left as it is"
        continue
    }
    lassign [pin_xy $driver] dx dy
    set count [llength [get_pins -of_objects $net -filter "direction == input"]]
    set squares {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [pin_xy $load] x y
        dict lappend squares "[expr {int($x / 20)}] [expr {int($y / 20)}]" [list $x $y [get_full_name $load]]
    }
    set groups {}
    dict for {square loads} $squares {
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set loads [lsort -real -index $axis $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 12} {
            lappend groups [lrange $loads $first [expr {$first + 11}]]
        }
    }
    foreach group $groups {
        set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > 60} {
            set cx [expr {($cx + $dx) / 2}]
            set cy [expr {($cy + $dy) / 2}]
        }
        set cell [expr {[llength $group] > 6 ? "BUFx6f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
        insert_buffer -buffer_cell $cell -net $name -load_pins [lmap load $group {lindex $load 2}] \
            -location [list $cx $cy] -buffer_name eco_split_$added -net_name eco_split_${added}_net
        incr added
    }
    puts [format "eco split: %s, %d loads in %d groups, driver at (%.1f, %.1f)" $name $count [llength $groups] $dx $dy]
}
puts "eco split: [dict size $slow] slow nets, $added buffers added"
report_figures "after the load split, new nets without parasitics"
