# Setup fix of the ECO bank on its extracted wires by threshold-voltage swaps
#
# The ECO's repair ran on placement estimates and came out short at SS once
# extracted. Gates on the failing paths become their SLVT twins, which have
# the same footprint and pins, so no wire changes and the parasitics stay.
# Flops and clock buffers keep their masters, so the tree is as it was.
source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/$level/clock.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
set db [ord::get_db]
report_figures "final, before the Vt fix"

set swapped {}
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {![llength $paths]} {
        break
    }
    set changed 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {$master in $clock_buffers || [string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
                continue
            }
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
                continue
            }
            set twin [$db findMaster ${stem}SL]
            if {$twin eq "NULL"} {
                continue
            }
            $inst swapMaster $twin
            lappend swapped "[$inst getName] $master -> ${stem}SL"
            incr changed
        }
    }
    puts "eco vt: round $round, [llength $paths] failing endpoints, $changed gates swapped"
    if {!$changed} {
        break
    }
}
puts "eco vt: [llength $swapped] gates swapped"

if {[llength $swapped]} {
    write_db $build/6_final.odb
    write_def $build/6_final.def
    write_verilog $build/6_final.v
}
report_figures "final, after the Vt fix"
