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

# root feed
# The builder puts its root buffer in the north band, at the middle of the
# register tree, and the net repair fed it from the port on the south edge
# through two buffers with a 165 um wire over u_bank1. That wire took 82 ps on
# the tree's estimate and 155 ps after global route (top-cts-7), so the register
# tree came 73 ps late against every pin hung on the early trunk. The feed is a
# chain of three buffers instead, up the channel west of u_bank1, with no wire
# over a bank.
set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} {
    error "clock balance: no root buffer clkbuf_0_clk"
}
set bank0_box [[$block findInst u_bank0] getBBox]
set bank1_box [[$block findInst u_bank1] getBBox]
set channel_x [expr {([$bank0_box xMax] + [$bank1_box xMin]) / 2}]
lassign [[$root_buffer findITerm A] getAvgXY] found root_x root_y
set feed_points [list [list $channel_x [expr {[$bank0_box yMin] - round(6.0 * $dbu)}]] \
    [list $channel_x [expr {[$bank0_box yMax] + round(6.0 * $dbu)}]] \
    [list [expr {($channel_x + $root_x) / 2}] [expr {[$bank0_box yMax] + round(6.0 * $dbu)}]]]
[$root_buffer findITerm A] disconnect
set input $root
foreach point $feed_points index [lsearch -all $feed_points *] {
    set buffer [odb::dbInst_create $block $tap_master clock_root_$index]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block clock_root_${index}_net]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
}
[$root_buffer findITerm A] connect $input
detailed_placement
estimate_parasitics -placement
puts [format "clock balance: root buffer fed by %d buffers, at %.1f ps" [llength $feed_points] [arrival clkbuf_0_clk/A]]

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

# Early trunk: a buffer chain from the clock port along the south band to the
# east region and up its length, one buffer every 60 um. Its outputs are taps
# that arrive well before the register tree's, which the bank clock pins need
# (the bank's own insertion comes on top) and which the clock gates in the east
# region lacked, so that every pin can be reached from a tap that is early and
# near and then padded to its target.
set spine_spacing 60.0
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_y [expr {[[[$block findInst u_bank0] getBBox] yMin] - round(8.0 * $dbu)}]
set spine_east [expr {[$core xMax] - round(12.0 * $dbu)}]
set spine_points [list [list [$port_box xMin] [expr {[$core yMin] + round(2.0 * $dbu)}]]]
for {set x [$port_box xMin]} {$x < $spine_east} {set x [expr {$x + round($spine_spacing * $dbu)}]} {
    lappend spine_points [list $x $spine_y]
}
for {set y $spine_y} {$y < [$core yMax] - round(10.0 * $dbu)} {set y [expr {$y + round($spine_spacing * $dbu)}]} {
    lappend spine_points [list $spine_east $y]
}
set input $root
foreach point $spine_points index [lsearch -all $spine_points *] {
    set buffer [odb::dbInst_create $block $tap_master clock_spine_$index]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block clock_spine_${index}_net]
    $input setSigType CLOCK
    [$buffer findITerm Y] connect $input
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
puts "clock balance: early trunk of [llength $spine_points] buffers"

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
# 150 um or part of it, spaced evenly from the tap's driver to the pin with the
# last one beside the pin, and then through any padding buffers there. With the
# last buffer short of the pin, u_bank3's clock pin saw 230 ps of slew
# (top-route-1). One buffer every 60 um put four to six buffers on the gates'
# paths, 60 to 130 ps too late.
proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    error "clock balance: no driver on [$net getName]"
}

proc build_chain {name tap_net pin_net x y {spacing 150.0} {pads 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [driver_xy $tap_net] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($distance / $spacing)))}]
    set chain {}
    set input $tap_net
    for {set index 0} {$index < $count + $pads} {incr index} {
        set buffer [odb::dbInst_create $block $::tap_master clock_tap_${name}_$index]
        [$buffer findITerm A] connect $input
        if {$index == $count + $pads - 1} {
            set output $pin_net
        } else {
            set output [odb::dbNet_create $block clock_tap_${name}_net$index]
            $output setSigType CLOCK
        }
        [$buffer findITerm Y] connect $output
        set fraction [expr {min(1.0, ($index + 1.0) / $count)}]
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

# Hangs a clock pin on its own chain. Taps are tried in order of the arrival
# they are expected to give, with the delay per um learned from each try, and
# a pin that still comes early gets padding buffers beside it, one at a time.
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
    for {set attempt 0} {$attempt < 6} {incr attempt} {
        set pick ""
        set pick_error 1e9
        foreach tap $::taps {
            lassign $tap tap_net tap_arrival tap_x tap_y
            if {$tap_net in $tried} {
                continue
            }
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            set expected [expr {$tap_arrival + 20.0 + $per_um * $distance}]
            # early taps can be padded, late ones cannot
            set error [expr {$expected > $target ? 3.0 * ($expected - $target) : $target - $expected}]
            if {$error < $pick_error} {
                set pick_error $error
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
        set error [expr {$reached > $target ? 3.0 * ($reached - $target) : $target - $reached}]
        if {$error < $best_error} {
            set best_error $error
            set best $tap_net
        }
        if {$distance > 1.0} {
            set per_um [expr {max(0.0, ($reached - $tap_arrival - 20.0) / $distance)}]
        }
        if {abs($reached - $target) < 10.0} {
            break
        }
    }
    drop_chain $chain
    set chain [build_chain $name $best $pin_net $x $y]
    estimate_parasitics -placement
    set reached [arrival $pin]
    set pads 0
    while {$reached < $target - 8.0 && $pads < 12} {
        incr pads
        drop_chain $chain
        set chain [build_chain $name $best $pin_net $x $y 150.0 $pads]
        estimate_parasitics -placement
        set before $reached
        set reached [arrival $pin]
        if {$reached > $target + 8.0} {
            incr pads -1
            drop_chain $chain
            set chain [build_chain $name $best $pin_net $x $y 150.0 $pads]
            estimate_parasitics -placement
            set reached [arrival $pin]
            break
        }
    }
    return [list "[$best getName] through [llength $chain] ($pads padding)" $reached]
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

# bank clock pins: each bank's flops go on the mean arrival of the top's flops
# that drive and capture its ports, so that the boundary is balanced both ways
foreach iterm $block_clock_pins {
    set bank [$iterm getInst]
    set name [$bank getName]
    set inputs {}
    set outputs {}
    foreach bank_pin [$bank getITerms] {
        set net [$bank_pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [[$bank_pin getMTerm] getName]]} {
            continue
        }
        if {[$bank_pin isOutputSignal]} {
            lappend outputs $name/[[$bank_pin getMTerm] getName]
        } else {
            lappend inputs $name/[[$bank_pin getMTerm] getName]
        }
    }
    set registers {}
    foreach pin [concat [get_fanin -to [get_pins $inputs] -startpoints_only -flat] \
        [get_fanout -from [get_pins $outputs] -endpoints_only -flat]] {
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
            continue
        }
        if {[string match SDFH* [get_property $cell ref_name]]} {
            dict set registers [get_full_name $cell] 1
        }
    }
    set neighbours [lmap register [dict keys $registers] {arrival $register/CLK}]
    set boundary [expr {[llength $neighbours] ? [mean $neighbours] : $flop_arrival}]
    set target [expr {$boundary - $bank_insertion}]
    lassign [hang $iterm $name/clk $target] tap reached
    puts [format "clock balance: %s on %s, clock pin at %.1f ps for %.1f, flops at %.1f ps against %d boundary flops at %.1f ps" \
        $name $tap $reached $target [expr {$reached + $bank_insertion}] [llength $neighbours] $boundary]
}

# Lockup latches sit at the banks' scan inputs, far from the flops of their
# clock, and a leaf net that reached one unbuffered gave 129 ps of slew at TT
# (top-route-1). Each latch gets a chain of its own from its leaf's input, one
# buffer every 60 um.
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
    }
    set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    lassign [$clock_pin getAvgXY] found x y
    set pin_net [odb::dbNet_create $block clock_tap_${name}_pin]
    $pin_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $pin_net
    set chain [build_chain $name [[$leaf findITerm A] getNet] $pin_net $x $y 60.0]
    puts "clock balance: [$inst getName] on its own chain of [llength $chain] from [$leaf getName]"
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
