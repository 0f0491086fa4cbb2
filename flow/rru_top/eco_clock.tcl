# Routed clock and slew repair of the top, sourced by the routed ECO ahead of
# its legalisation and incremental route. Judged at TT, the corner of the
# clock-slew limit, with margins for SS.

set clock_buffer BUFx12_ASAP7_75t_L
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_xy $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $pins] / $::dbu}] [expr {$y / [llength $pins] / $::dbu}]
}

proc driver_of {pin} {
    get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
}

proc slew_of {pin} {
    get_property [get_pins $pin] slew_max
}

proc arrival_of {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# The buffer's output net routes as a clock. The resizer may append a number
# to the names that it is given.
proc clock_output {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [lindex [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] ${name}*] 0]
        set inst [$::block findInst $inst]
    }
    [[$inst findITerm Y] getNet] setSigType CLOCK
    return [$inst getName]
}

# A new branch buffer drives the given sinks of one clock net from their
# centre, and its output net routes as a clock.
set branch 0
proc hang_branch {pins cell reason} {
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    set name eco_clock_branch_$::branch
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [centre $pins] \
        -buffer_name $name -net_name ${name}_net
    clock_output $name
    puts "eco clock: $name ($cell) on $net for [llength $pins] sinks, $reason"
    incr ::branch
}

report_figures "routed, before the clock repair"

# bank clock chains
# A chain net longer than the tree's estimate came out slow on the router's
# layers (u_bank2: 170 um, 5.7 kohm, 341 ps at the next buffer at SS), which
# made that bank's clock late against the top. A chain net over 200 ps at TT
# gets a repeater at its midpoint.
foreach net [get_nets clock_tap_u_bank*] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
        continue
    }
    set load [get_full_name $loads]
    if {[slew_of $load] > 200} {
        set driver [driver_of $load]
        lassign [pin_xy $driver] dx dy
        lassign [pin_xy $load] lx ly
        set name eco_clock_repeater_$branch
        insert_buffer -buffer_cell $clock_buffer -net [get_full_name $net] -load_pins $load \
            -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        clock_output $name
        puts "eco clock: $name on [get_full_name $net], [format %.1f [slew_of $load]] ps at $load"
        incr branch
    }
}

# port registers
# Registers on port paths must sit within 5% of the period (55.6 ps) of their
# mean arrival. The input registers of u_post came 67 ps early at SS, so the
# early ones get a delay branch of their own.
set inputs [lmap port [get_ports -filter "direction == input"] {get_full_name $port}]
set inputs [lsearch -all -inline -not -regexp $inputs {^(clk|apb_.*|scan_en|scan_in.*|rst_n)$}]
set outputs [lmap port [all_outputs] {get_full_name $port}]
set outputs [lsearch -all -inline -not -regexp $outputs {^(apb_.*|scan_out.*)$}]
set registers {}
set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells] \
    [lmap pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {$pin instance}]]
foreach cell $cells {
    if {[string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] == 1 && [set arrival [arrival_of $pin]] ne ""} {
        dict set registers [get_full_name $pin] $arrival
    }
}
proc port_spread {registers} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set spread [lmap value [dict values $registers] {expr {$value - $mean}}]
    puts [format "eco clock: %d port registers, mean arrival %.1f ps, from %.1f to +%.1f ps" \
        [dict size $registers] $mean [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
    return $mean
}
set mean [port_spread $registers]

# clock-pin slew
# Sinks over 55 ps at TT (the limit is 60) are far from their leaf buffer, so
# they get a branch buffer at their centre. Where they are most of the leaf,
# the branch takes every sink.
set far {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 55} {
        dict lappend far [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
}
set early {}
dict for {pin arrival} $registers {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$arrival < $mean - 40 && ![dict exists $far $net]} {
        dict lappend early $net $pin
    }
}
dict for {net pins} $far {
    set sinks [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $pins] * 2 >= [llength $sinks]} {
        set pins [lmap pin $sinks {get_full_name $pin}]
    }
    set offsets [lmap pin $pins {expr {[dict exists $registers $pin] ? [dict get $registers $pin] - $mean : [continue]}}]
    set note [expr {[llength $offsets] ? [format ", port registers %.1f to %.1f ps off the mean" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]] : ""}]
    hang_branch $pins BUFx8_ASAP7_75t_L "clock slew up to [format %.1f [tcl::mathfunc::max {*}[lmap pin $pins {slew_of $pin}]]] ps$note"
}
dict for {net pins} $early {
    hang_branch $pins BUFx4_ASAP7_75t_L "port registers up to [format %.1f [expr {$mean - [tcl::mathfunc::min {*}[lmap pin $pins {dict get $registers $pin}]]}]] ps early"
}

# signal slew
# The driver of a net over 0.28 ns at TT (the 0.32 ns limit at SS, less 12%)
# becomes the same gate at twice the drive, or the largest there is.
proc drive {name} {
    regexp {x(\d*)(p(\d+))?f?_ASAP7} $name -> whole - part
    expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.$part")}
}
set resized 0
set_max_transition 280 [current_design]
report_check_types -max_slew -violators > $build/6_eco_clock_slew.rpt
set drivers {}
set stream [open $build/6_eco_clock_slew.rpt]
foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1 && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
}
close $stream
set_max_transition 320 [current_design]
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> stem vt] || [[$inst getMaster] isBlock]} {
        puts "eco clock: $name ($master) drives a slow net and is left as it is"
        continue
    }
    set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    set choices {}
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set other [$candidate getName]
            if {[regexp "^[string map {. \\.} $stem]x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $other] && [drive $other] > [drive $master]
                    && [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] eq $pins} {
                lappend choices [list [drive $other] $other]
            }
        }
    }
    if {![llength $choices]} {
        puts "eco clock: $name ($master) has no larger twin"
        continue
    }
    set choices [lsort -real -index 0 $choices]
    set pick [lindex $choices end 1]
    foreach choice $choices {
        if {[lindex $choice 0] >= 2 * [drive $master]} {
            set pick [lindex $choice 1]
            break
        }
    }
    replace_cell $name $pick
    puts "eco clock: $name $master -> $pick"
    incr resized
}
puts "eco clock: $branch clock buffers added, [llength [dict keys $drivers]] slow nets, $resized drivers resized"
report_figures "after the clock repair, new nets without parasitics"
