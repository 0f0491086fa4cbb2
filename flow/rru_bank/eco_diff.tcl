# Functional patch of the base database: the edits that make it the resynthesized netlist
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/setup.tcl
set platform /opt/orfs/flow/platforms/asap7
source flow/$level/eco_patch.tcl
set base $::env(BASE_BUILD)
set netlist $::env(ECO_NETLIST)
read_db $base/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# connections as routed
set base_masters {}
set base_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        continue
    }
    dict set base_masters [$inst getName] $master
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial]} {
            set net [$iterm getNet]
            dict set base_pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}

# both netlists as functions of the same cut points
eco::read_functions $platform
eco::setup_patterns {{}}
set eco::compat_keys {}
eco::model_from_verilog new $netlist
eco::model_from_block base $block

# New registers
# Each becomes the scan flop of its drive and Vt, with its D left open until
# the patch builds its cone.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach {net key} $eco::model_new(cuts) {
    if {![string match reg:* $key]} {
        continue
    }
    set name [string range $key 4 end]
    if {[info exists eco::model_base(flop,$name)]} {
        continue
    }
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $eco::model_new(flop,$name) -> drive vt
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    set output [odb::dbNet_create $block [regsub {_reg$} $name {}]]
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    dict set new_flops $name $flop
    lappend eco::compat_keys $key
}
lappend eco::compat_keys reg:context_syndrome_error_reg
set compat_keys $eco::compat_keys
puts "eco patch: new registers [dict keys $new_flops]"


# Dead gates
# Gates whose outputs no longer reach anything are swept, buffers of the old
# cones with them, until none is left.
proc sweep {block} {
    set swept 0
    set sweeping 1
    while {$sweeping} {
        set sweeping 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[eco::sequential [eco::stem $master]] || [string match FILLER* $master] || [string match TAPCELL* $master]} {
                continue
            }
            set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {![llength $outputs]} {
                continue
            }
            set live 0
            foreach iterm $outputs {
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set live 1
                }
            }
            if {!$live} {
                foreach iterm $outputs {
                    set net [$iterm getNet]
                    if {$net ne "NULL"} {
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
                incr swept
                set sweeping 1
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "eco patch: $swept dead gates swept"
}

# Changed registers, then the cones of the new ones
eco::signatures new
eco::index new
set rectified [eco::rectify $block]

eco::model_from_block base $block
eco::signatures base
eco::index base
set new_sinks [dict create {*}$eco::model_new(sinks)]
dict for {name flop} $new_flops {
    set eco::journal {}
    array unset memo
    set built [eco::build [dict get $new_sinks reg:$name] {} memo]
    [$flop findITerm D] connect [$block findNet $built]
    puts "eco patch: $name built with [llength [lsearch -all -index 0 $eco::journal inst]] gates"
}

# Check and refine
# The patched database is compared with the new netlist on patterns of
# another seed. A seed that finds a difference joins the working patterns,
# and the rectification goes on from where it stopped.
set salts {{}}
set clean 0
foreach seed {1 2 3 4 5 6} {
    sweep $block
    eco::model_from_block base $block
    set eco::compat_keys {}
    eco::setup_patterns [list check$seed]
    eco::signatures new
    eco::signatures base
    set failing [eco::mismatches]
    set compared [expr {[llength $eco::model_new(sinks)] / 2}]
    puts "eco check: seed $seed, [llength $failing] of $compared sinks differ"
    if {![llength $failing]} {
        incr clean
        if {$clean == 3} {
            break
        }
        continue
    }
    set clean 0
    lappend salts check$seed
    eco::setup_patterns $salts
    set eco::compat_keys $compat_keys
    eco::signatures new
    eco::index new
    lappend rectified {*}[eco::rectify $block]
    eco::model_from_block base $block
    eco::signatures base
    eco::index base
    foreach key [eco::mismatches] {
        set eco::journal {}
        array unset memo
        set built [eco::build [dict get $new_sinks $key] {} memo]
        array set base_sinks $eco::model_base(sinks)
        foreach load $eco::model_base(loads,$base_sinks($key)) {
            if {[info exists eco::model_base(sink_of,[join $load /])] && $eco::model_base(sink_of,[join $load /]) eq $key} {
                eco::move_load $load $built
            }
        }
        puts "eco patch: $key built whole with [llength [lsearch -all -index 0 $eco::journal inst]] gates"
    }
}
if {$clean < 3} {
    error "eco check: the patched database still differs from the new netlist"
}
puts "eco check: every register, output and macro input equal to the new netlist on three seeds of 4,096 patterns"

# edit list against the base
set edits [open $::env(OUTPUT).new w]
set gates 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [dict exists $base_masters $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $edits [list inst $name $master $x $y]
    incr gates
}
foreach net [$block getNets] {
    if {![dict exists $base_nets [$net getName]]} {
        puts $edits [list net [$net getName]]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set pin $name/[[$iterm getMTerm] getName]
        if {![dict exists $base_pins $pin] || [dict get $base_pins $pin] ne $net_name} {
            puts $edits [list connect $name [[$iterm getMTerm] getName] $net_name]
        }
    }
}
set removed 0
dict for {name master} $base_masters {
    if {[$block findInst $name] eq "NULL"} {
        puts $edits [list remove $name]
        incr removed
    }
}
foreach name [dict keys $base_nets] {
    if {[$block findNet $name] eq "NULL"} {
        puts $edits [list remove_net $name]
    }
}
foreach entry $rectified {
    puts $edits [list rectified {*}$entry]
}
close $edits
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
puts "eco patch: $gates cells added, $removed removed"
