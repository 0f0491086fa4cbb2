# Flat timing of rru_top, the banks linked from their own netlist and SPEF, one corner and mode a session

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set top_netlist $::env(TOP_NETLIST)
set bank_netlist $::env(BANK_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_spefs $::env(BANK_SPEFS)
set reports $::env(REPORTS)
set platform /opt/orfs/flow/platforms/asap7
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}

file mkdir $reports
set results [open $reports/results.txt w]
set failures 0

proc result {args} {
    puts $::results [join $args " "]
    flush $::results
}

proc fail {reason} {
    result fail $reason
    puts "FAIL $reason"
    incr ::failures
}

# The session fails on what makes its figures meaningless, and the slack is
# judged by flat_sta.sh from results.txt.
proc finish {} {
    result done
    close $::results
    exit [expr {$::failures > 0}]
}

proc load_count {pin} {
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr count
        }
    }
    $pins finish
    return $count
}

proc in_bank {name} {
    foreach instance $::bank_instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

result corner $corner
result mode $mode

# inputs
set instance_spefs {}
foreach entry $bank_spefs {
    if {![regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        fail "input: bank SPEF entry '$entry' is not instance=file"
        continue
    }
    dict set instance_spefs $instance $file
}
foreach file [list $sdc $top_netlist $bank_netlist $top_spef {*}[dict values $instance_spefs]] {
    if {![file readable $file]} {
        fail "input: $file missing"
    }
}
if {$failures} {
    finish
}

# Liberty, the same files as the flow's sessions
suppress_msg 1212
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        # SIMPLE RVT FF has two releases, and the flow takes the older one.
        set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        read_liberty $lib
        result liberty $lib
    }
}
# typical SRAM views at every corner, derated by the SDC
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
    result liberty $platform/lib/NLDM/$macro.lib
}
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
    set library [$libraries next]
    if {[string match rru_bank* [$library name]]} {
        fail "link: the bank abstract [$library name] is loaded"
    }
}
$libraries finish

# netlists and link
read_verilog $top_netlist
read_verilog $bank_netlist
if {[catch {link_design rru_top} message] || !$message} {
    fail "link: rru_top did not link ($message)"
    finish
}

# Every bank instance must be the bank's netlist, and only cells without
# pins (taps, fill) may be black boxes.
set bank_instances {}
set bank_references 0
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] ne "rru_bank"} {
        continue
    }
    incr bank_references
    set name [get_full_name $instance]
    if {[get_property $instance is_hierarchical]} {
        lappend bank_instances $name
    } else {
        fail "link: $name is a black box, no module rru_bank in the netlists"
    }
}
result bank_instances [llength $bank_instances] {*}$bank_instances
if {!$bank_references} {
    fail "link: no instance of rru_bank in rru_top"
}

set black_boxes 0
set empty_boxes 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] ne "NULL" || [[$instance cell] name] eq "rru_bank"} {
        continue
    }
    set pins [$instance pin_iterator]
    set connected [$pins has_next]
    $pins finish
    if {!$connected} {
        incr empty_boxes
    } elseif {[incr black_boxes] <= 10} {
        fail "link: [get_full_name $instance] ([[$instance cell] name]) has no Liberty or Verilog model"
    }
}
$leaves finish
result black_boxes $black_boxes
result cells_without_pins $empty_boxes
if {$black_boxes > 10} {
    fail "link: [expr {$black_boxes - 10}] further black boxes"
}
if {$failures} {
    finish
}

# parasitics
# The top goes first: a bank SPEF joins each port net to the top net above it,
# and a top SPEF read afterwards would replace those joined networks.
read_spef $top_spef
result spef top $top_spef
foreach instance $bank_instances {
    if {![dict exists $instance_spefs $instance]} {
        fail "spef: no SPEF given for $instance"
        continue
    }
    read_spef -path $instance [dict get $instance_spefs $instance]
    result spef $instance [dict get $instance_spefs $instance]
}
foreach instance [dict keys $instance_spefs] {
    if {$instance ni $bank_instances} {
        fail "spef: $instance is not a bank instance of rru_top"
    }
}

# constraints against the propagated tree, as in the flow after clock tree synthesis
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
    set name [get_name $clock]
    result mean_arrival $name [format %.1f [mean_clock_arrival $name]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    result reference {*}[split $key ,]
}

# Annotation rule: every driver with a load must have parasitics that reach
# all of its loads. Drivers without loads (dummy clock loads, unused SRAM
# outputs and port bits) have nothing to time and are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $reports/annotation.rpt w]
puts -nonewline $annotation_file $annotation
close $annotation_file

set section ""
set counts {unannotated -1 partial -1}
set missing {}
set floating 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "spef: unparsed annotation line '$line'"
        } elseif {$section eq "unannotated" && [load_count $pin] == 0} {
            incr floating
        } else {
            dict incr missing [in_bank $name]
        }
    } elseif {[regexp {^  \S+$} $line]} {
        # a load of the partially annotated driver above
    } elseif {$line ne ""} {
        fail "spef: unparsed annotation line '$line'"
    }
}
dict for {kind count} $counts {
    if {$count < 0} {
        fail "spef: no $kind count in the annotation report"
    }
}
set total 0
foreach instance [list top {*}$bank_instances] {
    set count [expr {[dict exists $missing $instance] ? [dict get $missing $instance] : 0}]
    result unannotated $instance $count
    incr total $count
    if {$count > 0} {
        fail "spef: $count drivers with loads lack parasitics in $instance"
    }
}
result unannotated_drivers [dict get $counts unannotated]
result partial_drivers [dict get $counts partial]
result drivers_without_loads $floating
result drivers_lacking_parasitics $total

# timing
foreach {check side} {setup max hold min} {
    result ${check}_wns [format %.1f [worst_slack -$side]]
    result ${check}_tns [format %.1f [total_negative_slack -$side]]
    result ${check}_violations [sta::endpoint_violation_count $side]
}
set unconstrained 0
set listing [open $reports/unconstrained.rpt w]
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    incr unconstrained [expr {[llength $error] - 1}]
    foreach name [lrange $error 1 end] {
        puts $listing $name
    }
}
close $listing
result unconstrained_endpoints $unconstrained
set unclocked 0
foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
    incr unclocked [expr {[llength $error] - 1}]
}
result unclocked_register_pins $unclocked

# scan_en in the scan enable mode: its paths to the enables, the delay from the
# port to the farthest enable (slow corner) or the nearest (fast corner), and
# the worst slack among them
if {$mode eq "scan_enable"} {
    set side [expr {$corner eq "ff" ? "min" : "max"}]
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    set extreme ""
    set worst ""
    foreach end $ends {
        set path [$end path]
        set delay [expr {([$end data_arrival_time] - [[$path start_path] arrival]) * 1e12}]
        if {$extreme eq "" || ($side eq "max" ? $delay > $extreme : $delay < $extreme)} {
            set extreme $delay
            set extreme_pin [get_full_name [$end pin]]
        }
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    result scan_en_paths [llength $ends]
    if {![llength $ends]} {
        fail "scan_en: no timed path from scan_en in the scan enable mode"
    } else {
        result scan_en_delay [format %.1f $extreme] $extreme_pin
        result scan_en_slack [format %.1f $worst]
    }
}

# Setup slack at each bank input, for the top's routed timing round
# (flow/lib/eco_timing.tcl): the worst slack among the bank's own loads of the
# port's net, at every bank input under 150 ps. A file is written only when
# asked for, and only from the functional mode at SS.
if {[info exists ::env(BANK_INPUT_SLACK)] && $mode eq "func" && $corner eq "ss"} {
    set listing [open $::env(BANK_INPUT_SLACK).new w]
    puts $listing "# flat setup slack (ps) of bank inputs under 150 ps, $corner, [file tail $sdc]; written by scripts/flat_sta.tcl"
    set listed 0
    foreach instance $bank_instances {
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set worst ""
            set pins [$pin connected_pin_iterator]
            while {[$pins has_next]} {
                set other [$pins next]
                if {[$other is_leaf] && [$other is_load] && [string match $instance/* [get_full_name $other]]} {
                    set slack [get_property $other slack_max]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            $pins finish
            if {$worst ne "" && $worst < 150} {
                puts $listing [format "%s %.1f" [get_full_name $pin] $worst]
                incr listed
            }
        }
    }
    close $listing
    file rename -force $::env(BANK_INPUT_SLACK).new $::env(BANK_INPUT_SLACK)
    result bank_inputs_listed $listed
}

# worst five paths of each check
set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options flat_sta options full_clock_expanded 0
set paths [open $reports/paths.rpt w]
puts $paths "rru_top flat, $mode mode, $corner corner, [file tail $sdc]"
close $paths
foreach {check side} {setup max hold min} {
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4]
    set paths [open $reports/paths.rpt a]
    puts $paths "\nworst $check paths: [llength $ends]\n"
    close $paths
    sta::redirect_file_append_begin $reports/paths.rpt
    sta::report_path_ends $ends
    sta::redirect_file_end
}
finish
