# Bank boundary: utilization of both levels, and clock skew and insertion where the top meets each bank
set top_db $::env(TOP_DB)
set bank_db $::env(BANK_DB)
set bank_build [file dirname $bank_db]
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "top"}]

# bars
set utilization_start 46.0
set utilization_start_tolerance 2.0
set utilization_final_limit 65.0
set boundary_skew_limit 50.0
set view_agreement 5.0
set default_halo 2.0

set failures 0
proc result {item ok figure} {
    puts [format "%-4s %-40s %s" [expr {$ok ? "ok" : "FAIL"}] $item $figure]
    if {!$ok} {
        incr ::failures
    }
}

proc require {path} {
    if {![file readable $path]} {
        puts "FAIL input                                     $path not found"
        puts "check_boundary: FAIL, missing input"
        exit 1
    }
}

# Parasitics as the flow's abstract takes them: extracted once routed, global
# route or placement estimates before.
proc load_parasitics {database} {
    set stage [file rootname [file tail $database]]
    source $::platform/setRC.tcl
    if {$stage eq "6_final"} {
        require [file rootname $database].spef
        # Each corner reads the SPEF, as in the final stage. Read once, the
        # fast corner's clock came out 4 ps early against the bank's view.
        foreach corner $::corners {
            read_spef -corner $corner [file rootname $database].spef
        }
    } elseif {$stage eq "5_1_grt"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# {corner {early late}} of the rising clk edge at a pin, in ps
proc arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
                continue
            }
            set time [expr {[$path arrival] * 1e12}]
            if {[dict exists $found $corner $side]} {
                set time [expr {$side eq "min" ? min($time, [dict get $found $corner $side]) : max($time, [dict get $found $corner $side])}]
            }
            dict set found $corner $side $time
        }
        $paths finish
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc standard_cell {pin} {
    string match *_ASAP7_75t_* [[[$pin instance] cell] name]
}

if {$part eq "bank"} {
    # The bank is timed as its views were made, from the functional SDC without
    # driving cells or derates, so that its figures compare with the Liberty.
    require $bank_db
    require $bank_build/abstract.sdc
    source flow/lib/session.tcl
    read_db $bank_db
    set ::clock_tree_built 1
    read_sdc $bank_build/abstract.sdc
    load_parasitics $bank_db
    set_clock_latency -source 0 [all_clocks]
    # the views' clock edge at the bank pin, as flow/lib/abstract.tcl sets it
    set_input_transition -min 20 [get_ports clk]
    set_input_transition -max 60 [get_ports clk]
    sta::worst_slack_cmd max

    set sinks {}
    set flops {}
    foreach pin [sta::all_registers -clock_pins] {
        dict for {corner times} [arrivals $pin] {
            dict lappend sinks $corner [dict get $times min] [dict get $times max]
            if {[standard_cell $pin]} {
                dict lappend flops $corner [expr {([dict get $times min] + [dict get $times max]) / 2}]
            }
        }
    }
    foreach corner $corners {
        if {![dict exists $flops $corner]} {
            puts "bank_clock $corner none"
            continue
        }
        set times [dict get $sinks $corner]
        set mids [dict get $flops $corner]
        puts [format "bank_clock %s %.2f %.2f %.2f %.2f %.2f %d" $corner \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $mids] \
            [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] [llength $mids]]
    }
    exit
}

require $top_db
require $bank_db
set top_floorplan [expr {[info exists ::env(TOP_FLOORPLAN)] ? $::env(TOP_FLOORPLAN) : "[file dirname $top_db]/2_floorplan.odb"}]
set bank_floorplan [expr {[info exists ::env(BANK_FLOORPLAN)] ? $::env(BANK_FLOORPLAN) : "$bank_build/2_floorplan.odb"}]
require $top_floorplan
require $bank_floorplan
set ::env(LEVEL) rru_top
set ::env(BUILD) [file dirname $top_db]
set ::env(BLOCK_VIEWS) $bank_build
source flow/lib/session.tcl

# bank clock in its own database, in a session of its own
set bank_run [list env PART=bank LEVEL=rru_bank BUILD=$bank_build TOP_DB=$top_db BANK_DB=$bank_db \
    openroad -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}] -no_splash -exit [info script]]
if {[catch {exec {*}$bank_run 2>@1} bank_output]} {
    puts [join [lrange [lsearch -all -inline -not [split $bank_output \n] {*STA-1111*}] end-9 end] \n]
    puts "FAIL bank clock session                       stopped"
    puts "check_boundary: FAIL, the bank's session stopped"
    exit 1
}
set bank_clock {}
foreach line [split $bank_output \n] {
    if {[regexp {^bank_clock (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> corner first last centre earliest latest count]} {
        dict set bank_clock $corner [dict create min $first max $last mean $centre flop_min $earliest flop_max $latest flops $count]
    }
}

# Utilization: standard cells over the core less macros and their halos.
# Fill, decaps and taps do not count. On a floorplan each DFFHQN counts as the
# SDFH that replaces it at placement.
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $boxes {
                lassign $box left bottom right top
                if {$left <= $x0 && $x1 <= $right && $bottom <= $y0 && $y1 <= $top} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

proc utilization {path floorplan} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_left core_bottom core_right core_top
    set cell_area 0.0
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set halo [expr {round($::default_halo * $dbu)}]
            lassign [list $halo $halo $halo $halo] west south east north
            if {[set own [$inst getHalo]] ne "NULL"} {
                lassign [list [$own xMin] [$own yMin] [$own xMax] [$own yMax]] west south east north
            }
            lappend boxes [list [expr {max($core_left, [$box xMin] - $west)}] [expr {max($core_bottom, [$box yMin] - $south)}] \
                [expr {min($core_right, [$box xMax] + $east)}] [expr {min($core_top, [$box yMax] + $north)}]]
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
            continue
        }
        if {$floorplan && [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
            set master [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set free [expr {double($core_right - $core_left) * ($core_top - $core_bottom) - [union_area $boxes]}]
    set name [$block getName]
    odb::dbDatabase_destroy $database
    return [list $name [expr {100 * $cell_area / $free}] [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
}

puts "bars: utilization $utilization_start% within $utilization_start_tolerance at the bank's floorplan (design plan, section Floorplan)"
puts "      and at most $utilization_final_limit% at later stages and at the top (own bar, room for the ECO and repair cells)"
puts "      bank view insertion within $view_agreement ps of the bank's database (own bar, a stale view misleads the top's tree)"
puts "      boundary skew within $boundary_skew_limit ps between the mean bank flop and the mean top driver or capturer (own bar)"
puts "      skew min and max, the extremes of both levels' spread, are for information"

puts "utilization, cells over the core less macros and their halos"
foreach {path floorplan} [list $bank_floorplan 1 $bank_db 0 $top_floorplan 1 $top_db 0] {
    lassign [utilization $path $floorplan] name percent cells free
    set stage [file rootname [file tail $path]]
    set figure [format "%.1f%% (%.1f of %.1f um2)" $percent $cells $free]
    if {$floorplan && $name eq "rru_bank"} {
        result "$name utilization at $stage" [expr {abs($percent - $utilization_start) <= $utilization_start_tolerance}] \
            "$figure, target $utilization_start% within $utilization_start_tolerance"
    } else {
        result "$name utilization at $stage" [expr {$percent <= $utilization_final_limit}] "$figure, at most $utilization_final_limit%"
    }
}

# the bank's own tree against its Liberty view
puts "bank clock insertion from $bank_db, ps"
set bank_lib {}
foreach corner $corners {
    set lib $bank_build/rru_bank_$corner.lib
    require $lib
    set text [read [set stream [open $lib]]]
    close $stream
    set start [string first {pin("clk")} $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set view {}
    if {$start >= 0} {
        foreach side {min max} {
            set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
            if {[regexp $pattern [string range $text $start $end] -> value]} {
                dict set view $side $value
            }
        }
    }
    if {[dict size $view] != 2} {
        result "bank view insertion $corner" 0 "no min and max clock_tree_path on clk in $lib"
        continue
    }
    dict set bank_lib $corner $view
    if {![dict exists $bank_clock $corner]} {
        result "bank insertion $corner" 0 "the bank's session gave no clock arrival"
        continue
    }
    set own [dict get $bank_clock $corner]
    puts [format "     %s: sinks %.1f to %.1f, skew %.1f; flops %.1f to %.1f, mean %.1f over %d; view %.1f to %.1f" $corner \
        [dict get $own min] [dict get $own max] [expr {[dict get $own max] - [dict get $own min]}] \
        [dict get $own flop_min] [dict get $own flop_max] [dict get $own mean] [dict get $own flops] \
        [dict get $view min] [dict get $view max]]
    set worst [expr {max(abs([dict get $view min] - [dict get $own min]), abs([dict get $view max] - [dict get $own max]))}]
    result "bank view insertion $corner" [expr {$worst <= $view_agreement}] \
        [format "%.1f ps from the database, at most %.1f" $worst $view_agreement]
}

# top, propagated clocks after the tree
read_db $top_db
set ::clock_tree_built 1
read_sdc $sdc_func
load_parasitics $top_db
sta::worst_slack_cmd max

set register_clock {}
foreach pin [sta::all_registers -clock_pins] {
    if {[standard_cell $pin]} {
        dict set register_clock [get_full_name [$pin instance]] $pin
    }
}

proc clocked {registers corner} {
    set mids {}
    foreach inst $registers {
        set times [arrivals [dict get $::register_clock $inst]]
        if {[dict exists $times $corner]} {
            lappend mids [expr {([dict get $times $corner min] + [dict get $times $corner max]) / 2}]
        }
    }
    return $mids
}

puts "boundary skew, bank sinks (clk pin plus insertion) against the top registers that exchange data with the bank, ps"
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rru_bank"} {
        lappend banks [get_cells [$inst getName]]
    }
}
result "bank instances" [expr {[llength $banks] == 4}] "[llength $banks] of rru_bank"
foreach bank $banks {
    set name [get_full_name $bank]
    # Top registers that drive a bank input or capture a bank output. Scan shift
    # runs at 10 ns, so the scan links are left out.
    set inputs {}
    set outputs {}
    foreach pin [get_pins $name/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk" || [string match scan_* $port] || ![llength [$pin vertices]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set drivers [lsort -unique [lmap pin [get_fanin -to $inputs -startpoints_only -flat] {
        expr {[dict exists $register_clock [set inst [get_full_name [$pin instance]]]] ? $inst : [continue]}
    }]]
    set capturers [lsort -unique [lmap cell [get_fanout -from $outputs -endpoints_only -flat -only_cells] {
        expr {[dict exists $register_clock [set inst [get_full_name $cell]]] ? $inst : [continue]}
    }]]
    if {![llength $drivers] || ![llength $capturers]} {
        result "$name exchanging registers" 0 "[llength $drivers] drive its inputs, [llength $capturers] capture its outputs"
        continue
    }

    set pin_times [arrivals [get_pins $name/clk]]
    foreach corner $corners {
        if {![dict exists $pin_times $corner]} {
            result "$name $corner" 0 "no propagated clock at $name/clk"
            continue
        }
        if {![dict exists $bank_lib $corner] || ![dict exists $bank_clock $corner]} {
            result "$name $corner" 0 "no bank insertion at $corner"
            continue
        }
        set launch [clocked $drivers $corner]
        set capture [clocked $capturers $corner]
        if {[llength $launch] != [llength $drivers] || [llength $capture] != [llength $capturers]} {
            result "$name $corner" 0 "a register exchanging data with the bank has no propagated clock"
            continue
        }
        set pin_time [expr {([dict get $pin_times $corner min] + [dict get $pin_times $corner max]) / 2}]
        set view [dict get $bank_lib $corner]
        set earliest [expr {$pin_time + [dict get $view min]}]
        set latest [expr {$pin_time + [dict get $view max]}]
        set bank_mean [expr {$pin_time + [dict get $bank_clock $corner mean]}]
        set top [concat $launch $capture]
        puts [format "     %s %s: clk pin %.1f, bank sinks %.1f to %.1f (flop mean %.1f), top registers %.1f to %.1f, skew min %.1f max %.1f" \
            $name $corner $pin_time $earliest $latest $bank_mean [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
            [expr {$earliest - [tcl::mathfunc::max {*}$top]}] [expr {$latest - [tcl::mathfunc::min {*}$top]}]]
        set into [expr {$bank_mean - [mean $launch]}]
        set out_of [expr {$bank_mean - [mean $capture]}]
        result "$name $corner boundary skew" [expr {max(abs($into), abs($out_of)) <= $boundary_skew_limit}] \
            [format "%+.1f from %d drivers, %+.1f to %d capturers, within %.0f" $into [llength $launch] $out_of [llength $capture] $boundary_skew_limit]
    }
}

if {$failures} {
    puts "check_boundary: FAIL, $failures results failed"
    exit 1
}
puts "check_boundary: every figure within its bar"
