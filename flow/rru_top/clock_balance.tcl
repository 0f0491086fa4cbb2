# Clock gates and bank clock pins on the top's tree
#
# The flops behind a clock gate see the gate's clock pin plus the gate and its
# own subtree, and a bank's flops see its clock pin plus the bank's insertion
# from its Liberty view (the mean of its min and max clock tree paths). Each
# gate and each bank pin gets a buffer of its own, fed from the register tree
# net that puts those flops on the mean arrival of the top's ungated flops at SS.

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# The SRAM buffers lengthen the nets above the leaves after the tree's own wire
# repair, so those nets are repaired again: one such net reached eleven SRAMs
# over 280 um and took 460 ps in global route (top-grt-2).
repair_clock_nets
detailed_placement
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [expr {$total / [llength $values]}]
}

# the bank's insertion at SS
set view [open [dict get $block_views rru_bank]/rru_bank_ss.lib]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise.scalar. .\\s*values..(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
        error "clock balance: no ${kind}_clock_tree_path in the bank's SS view"
    }
    lappend insertion $value
}
set bank_insertion [mean $insertion]

# flops on the register tree, and behind each gate
set ungated {}
set gated {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[on_root $net $root]} {
        lappend ungated [arrival [$inst getName]/CLK]
        continue
    }
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne ""} {
        dict lappend gated [$driver getName] [arrival [$inst getName]/CLK]
    }
}
set flop_arrival [mean $ungated]
puts [format "clock balance: %d ungated flops at %.1f ps, bank insertion %.1f ps" [llength $ungated] $flop_arrival $bank_insertion]

# taps: the outputs of buffers on the register tree, each with its arrival and
# place. The port's own net is left out, because the port's driver slows under
# the load of the taps.
set taps {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![on_root $net $root]} {
        continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found tap_x tap_y
    lappend taps [list $net [arrival [$inst getName]/Y] $tap_x $tap_y]
}

# A clock pin is driven through a chain of buffers from its tap, one for every
# 150 um or part of it, spaced evenly from the tap's driver to the pin. One a
# 60 um put four to six buffers on the gates' paths, 60 to 130 ps too late.
proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    error "clock balance: no driver on [$net getName]"
}

proc build_chain {name tap_net pin_net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [driver_xy $tap_net] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($distance / 150.0)))}]
    set chain {}
    set input $tap_net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $::tap_master clock_tap_${name}_$index]
        [$buffer findITerm A] connect $input
        if {$index == $count - 1} {
            set output $pin_net
        } else {
            set output [odb::dbNet_create $block clock_tap_${name}_net$index]
            $output setSigType CLOCK
        }
        [$buffer findITerm Y] connect $output
        set fraction [expr {($index + 1.0) / ($count + 1.0)}]
        $buffer setLocation [expr {int($driver_x + ($x - $driver_x) * $fraction)}] [expr {int($driver_y + ($y - $driver_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        set input $output
    }
    return $chain
}

proc drop_chain {chain} {
    foreach buffer $chain {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$buffer ne [lindex $chain end]} {
            odb::dbNet_destroy $output
        }
    }
}

# Hangs a clock pin on its own chain and tries taps in order of the arrival
# they are expected to give, with the delay per um learned from each try.
proc hang {iterm pin target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
    lassign [$iterm getAvgXY] found x y
    set pin_net [odb::dbNet_create $block clock_tap_${name}_pin]
    $pin_net setSigType CLOCK
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $pin_net

    set per_um 0.3
    set best ""
    set best_error 1e9
    set tried {}
    set chain {}
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set pick ""
        set pick_error 1e9
        foreach tap $::taps {
            lassign $tap tap_net tap_arrival tap_x tap_y
            if {$tap_net in $tried} {
                continue
            }
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            set expected [expr {$tap_arrival + 20.0 + $per_um * $distance}]
            if {abs($expected - $target) < $pick_error} {
                set pick_error [expr {abs($expected - $target)}]
                set pick [list $tap_net $tap_arrival $distance]
            }
        }
        if {$pick eq ""} {
            break
        }
        lassign $pick tap_net tap_arrival distance
        lappend tried $tap_net
        drop_chain $chain
        set chain [build_chain $name $tap_net $pin_net $x $y]
        estimate_parasitics -placement
        set reached [arrival $pin]
        if {abs($reached - $target) < $best_error} {
            set best_error [expr {abs($reached - $target)}]
            set best $tap_net
        }
        if {$distance > 1.0} {
            set per_um [expr {max(0.0, ($reached - $tap_arrival - 20.0) / $distance)}]
        }
        if {$best_error < 10.0} {
            break
        }
    }
    drop_chain $chain
    set chain [build_chain $name $best $pin_net $x $y]
    estimate_parasitics -placement
    return [list "[$best getName] through [llength $chain]" [arrival $pin]]
}

# clock gates: each keeps the depth of its own subtree
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $gated [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set depth [expr {[mean [dict get $gated $name]] - [arrival $name/CLK]}]
    set target [expr {$flop_arrival - $depth}]
    lassign [hang [$inst findITerm CLK] $name/CLK $target] tap reached
    puts [format "clock balance: %s on %s, clock pin at %.1f ps for %.1f, flops at %.1f ps" $name $tap $reached $target [expr {$reached + $depth}]]
}

# bank clock pins
foreach iterm $block_clock_pins {
    set name [[$iterm getInst] getName]
    set target [expr {$flop_arrival - $bank_insertion}]
    lassign [hang $iterm $name/clk $target] tap reached
    puts [format "clock balance: %s on %s, clock pin at %.1f ps for %.1f, flops at %.1f ps" $name $tap $reached $target [expr {$reached + $bank_insertion}]]
}

# buffers of the builder's own gate tree, left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
detailed_placement
