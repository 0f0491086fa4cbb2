# Stage 6a: timing ECO on the routed and filled database
#
# Setup and hold misses that remain after detailed routing are repaired on the
# extracted wires. Only the cells that the repair adds or changes move, the
# wires of the nets it touches are rebuilt by an incremental global and
# detailed route, and every other wire stays as routed.
source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/$level/clock.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extracted wires for every net. Placement estimates read on top of them stop
# the repair with EST-0104.
#
# The port budgets count from the mean clock arrival, which the SDC measures
# when it is read, so it is read after the wires: read before them, it took
# a register 80 ps ahead of the routed mean at SS as its reference, and the
# timing round of top-final-10 closed the inputs against that
# (runs/top_eco_timing.rst). The SPEF is read once more after the SDC, since a
# load set later than the wires is timed wrongly until they are read again.
proc read_routed {} {
    foreach corner $::corners {
        read_spef -corner $corner $::build/6_final.spef
    }
    read_sdc $::sdc_func
    foreach corner $::corners {
        read_spef -corner $corner $::build/6_final.spef
    }
}
read_routed
report_figures "routed, before the timing ECO"

# A VT twin has the same pins and obstructions as the cell it replaces, so its
# wires stay.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

proc terminals {net} {
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}

remove_fillers

# cells and connections as routed
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [terminals $net]
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment M2-$top_routing_layer 0.20
global_route -start_incremental

# Cells as routed, VT swaps among them, are held while the new, resized and
# moved ones are legalised.
proc legalise {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::placed $name] && [$inst getPlacementStatus] eq "PLACED"} {
            lassign [dict get $::placed $name] master location
            if {[footprint [[$inst getMaster] getName]] eq [footprint $master] && [$inst getLocation] eq $location} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# A level's own edits (ECO_STEP) take the place of the timing repair in a
# round of their own, so that the repair after them reads their wires as
# extracted.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "timing"}]
if {$step ne "timing"} {
    source flow/$level/eco_$step.tcl
} else {
    # Repair with the enable free, as at global route. The margins allow for
    # the difference between this extraction and sign-off's.
    set eco_setup_margin 10
    set eco_hold_margin 10
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    # Rebuffering and buffer removal build their trees from global routes, and
    # on a routed block the global router holds routes only for the nets that
    # it has rerouted itself. A driver with a load in its own gcell then stops
    # the repair with RSZ-0074, so both moves are left out.
    # Bank inputs as flat timing finds them. A bank view holds one setup value
    # per input, worked out with a sharp edge on the pin, while the bank's
    # input cells (hold buffers at most ports) slow down with the slew that
    # the top delivers, so on slow inputs the view is optimistic
    # (runs/bank_abstract.rst). Where flat timing of the database this round
    # starts from (BANK_INPUT_SLACK, from scripts/flat_sta.tcl) finds a bank
    # input later than the view, the view's setup value at SS is raised by
    # the difference for the repair, and put back before the final report.
    set raised {}
    if {[info exists ::env(BANK_INPUT_SLACK)] && $::env(BANK_INPUT_SLACK) ne ""} {
        set setups {}
        foreach hard $hard_blocks {
            set stream [open [dict get $block_views $hard]/${hard}_ss.lib]
            set pin ""
            set type ""
            foreach line [split [read $stream] \n] {
                if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                    set type ""
                } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
                } elseif {$type eq "setup_rising" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
                    set pending $edge
                } elseif {$type eq "setup_rising" && [info exists pending] && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
                    dict set setups $hard $pin $pending $value
                    unset pending
                }
            }
            close $stream
        }
        set stream [open $::env(BANK_INPUT_SLACK)]
        foreach line [split [read $stream] \n] {
            if {$line eq "" || [string match #* $line]} {
                continue
            }
            if {![regexp {^(\S+)/(\S+) (-?[0-9.]+)$} $line -> instance port flat]} {
                error "eco timing: unparsed line in $::env(BANK_INPUT_SLACK): $line"
            }
            set master [[[$block findInst $instance] getMaster] getName]
            if {![dict exists $setups $master $port rise] || ![dict exists $setups $master $port fall]} {
                # the clock pin, whose slack is that of paths through the bank's tree
                puts "eco timing: $instance/$port has no setup value in its SS view, left as it is"
                continue
            }
            set pin [get_pins $instance/$port]
            set view [get_property $pin slack_max]
            if {$view > $flat} {
                set late [expr {$view - $flat}]
                foreach edge {rise fall} {
                    set_assigned_check -setup -$edge -scene ss -from [get_pins $instance/clk] -to $pin \
                        [expr {[dict get $setups $master $port $edge] + $late}]
                }
                dict set raised $instance/$port [list $master $port $late]
            }
        }
        close $stream
        set lates [lmap entry [dict values $raised] {lindex $entry 2}]
        puts [format "eco timing: %d bank inputs raised to flat timing, by up to %.1f ps" [dict size $raised] \
            [expr {[llength $lates] ? [tcl::mathfunc::max {*}$lates] : 0}]]
        report_figures "with the bank inputs as flat timing finds them"
    }

    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal
    repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
    report_figures "after the timing ECO's repair"

    # New cells are legalised first, so that the distances below are as placed.
    legalise

    # A hold buffer is the weakest driver in the library, and where the
    # legaliser puts it far from its loads its own output wire is slow: the
    # twelve pins over the slew limit on top-final-10 were all hold buffer
    # outputs 35 to 50 um from their one load. Such a net gets a BUFx2 beside
    # the hold buffer to drive the wire, where the path has the setup slack
    # for it: on a net read from the extraction with a slew over 0.26 ns at
    # SS, and on a net that this repair made, which has no wire yet, with a
    # load over 20 um away.
    set split 0
    set kept {}
    foreach inst [$block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set output [get_pins $name/Y]
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            continue
        }
        lassign [$inst getLocation] hx hy
        set far 0
        foreach load $loads {
            set box [[sta::sta_to_db_pin $load] getBBox]
            set far [expr {max($far, abs([$box xMin] - $hx) + abs([$box yMin] - $hy))}]
        }
        set far [expr {$far / double([$block getDbUnitsPerMicron])}]
        set new [expr {![dict exists $placed $name]}]
        set slew [get_property $output slew_max]
        if {!(($new && $far > 20) || (!$new && $slew > 260))} {
            continue
        }
        set slack [get_property $output slack_max]
        if {$slack < 60} {
            dict set kept $name [format "%.1f um, %.1f ps slew, %.1f ps setup slack" $far $slew $slack]
            continue
        }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] \
            -load_pins [lmap load $loads {get_full_name $load}] \
            -location [list [expr {$hx / double($dbu)}] [expr {$hy / double($dbu)}]] \
            -buffer_name eco_hold_drive_$split -net_name eco_hold_drive_${split}_net
        incr split
    }
    puts "eco timing: $split hold buffer nets driven by a BUFx2, [dict size $kept] left for want of setup slack"
    dict for {name note} $kept {
        puts "eco timing: $name left: $note"
    }
}

legalise
check_placement -verbose

# nets that are new or have other pins than as routed
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $connected $name] || [dict get $connected $name] ne [terminals $net])} {
        dict set rerouted $name $net
    }
}
set reconnected [dict size $rerouted]

# nets on a cell that is new, resized or moved
set added 0
set swapped 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $placed $name]} {
        incr added
    } else {
        lassign [dict get $placed $name] old_master location orient
        if {[footprint $master] eq [footprint $old_master] && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            if {$master ne $old_master} {
                incr swapped
            }
            continue
        }
        incr changed
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
set on_cells [expr {[dict size $rerouted] - $reconnected}]

# The router leaves a wire cut where a worker's edge crosses a pin of the net,
# and a cut end read back from the database counts as a pin connection. A later
# route with a worker edge on the same gcell line then stops with DRT-1231 when
# none of the pin's access points lies on its side. The wires of every net with
# such a cut on one of its pins are rebuilt as well, if anything is rerouted.
if {[dict size $rerouted]} {
    set grid [$block getGCellGrid]
    set grid_x {}
    foreach x [$grid getGridX] {
        dict set grid_x $x 1
    }
    set grid_y {}
    foreach y [$grid getGridY] {
        dict set grid_y $y 1
    }
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $rerouted [$net getName]]} {
            continue
        }
        set boxes [lmap pin [concat [$net getITerms] [$net getBTerms]] {$pin getBBox}]
        $decoder begin $wire
        for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            lassign [$decoder getPoint] x y
            if {![dict exists $grid_x $x] && ![dict exists $grid_y $y]} {
                continue
            }
            foreach box $boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    dict set rerouted [$net getName] $net
                }
            }
        }
    }
}
set cut [expr {[dict size $rerouted] - $reconnected - $on_cells}]

dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco $step: $added cells added, $changed resized or moved, $swapped VT swaps in place"
puts "eco $step: [dict size $rerouted] nets rerouted, $reconnected with other pins, $on_cells on changed cells, $cut cut on a pin"
global_route -end_incremental -congestion_report_file $build/6_eco_${step}_congestion.rpt

if {[dict size $rerouted]} {
    set_routing_layers -signal M2-$top_routing_layer
    # the router alone at DRT_THREADS where given (flow/lib/detail_route.tcl)
    if {[info exists ::env(DRT_THREADS)]} {
        set_thread_count $::env(DRT_THREADS)
    }
    detailed_route -output_drc $build/6_eco_${step}_route_drc.rpt -verbose 1
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    check_antennas
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_routed
# the bank views as written
if {$step eq "timing"} {
    dict for {pin entry} $raised {
        lassign $entry master port late
        lassign [split $pin /] instance
        foreach edge {rise fall} {
            set_assigned_check -setup -$edge -scene ss -from [get_pins $instance/clk] -to [get_pins $pin] \
                [dict get $setups $master $port $edge]
        }
    }
}
report_figures "final, after the routed ECO ($step)"
set paths [open $build/6_eco_$step.rpt w]
close $paths
foreach {side corner} {max ss min ff} {
    if {$corner in $corners} {
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock_expanded >> $build/6_eco_$step.rpt
    }
}
