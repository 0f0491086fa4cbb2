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

# Upper clock nets carry a rule of their own with the default width and
# spacing. The global router assigns layers to nets with a rule first, so these
# nets get the clock layers before the signal nets fill them; without it the
# merge gate's chain net ran 141 of its 230 um on M2 in a congested band.
create_ndr -name clock_first
set clock_first [$block findNonDefaultRule clock_first]

proc mark_clock_first {} {
    set marked 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set loads -1
                break
            }
            incr loads
        }
        if {$loads > 0} {
            $net setNonDefaultRule $::clock_first
            incr marked
        }
    }
    return $marked
}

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
# tree came 73 ps late against every pin hung on the early trunk. A feed up the
# channel west of u_bank1 came 33 to 42 ps earlier once extracted than on the
# global route, since a wire in a channel between banks has few wires beside it
# and extracted at half the estimate's capacitance per um (top-1.1-a, cause 4 in
# runs/top_clock_route.rst). The feed is a chain of four buffers up the west
# strip, among the ingress logic's wires, and east along the north band, so that
# no clock wire crosses the bank row in a channel.
set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} {
    error "clock balance: no root buffer clkbuf_0_clk"
}
set core [$block getCoreArea]
set bank0_box [[$block findInst u_bank0] getBBox]
set row_south [$bank0_box yMin]
set row_north [$bank0_box yMax]
set west_x [expr {([$core xMin] + [$bank0_box xMin]) / 2}]
set south_y [expr {$row_south - round(6.0 * $dbu)}]
set north_y [expr {$row_north + round(6.0 * $dbu)}]
lassign [[$root_buffer findITerm A] getAvgXY] found root_x root_y
set feed_points [list [list $west_x $south_y] [list $west_x $north_y] \
    [list [expr {$west_x + ($root_x - $west_x) / 3}] $north_y] \
    [list [expr {$west_x + 2 * ($root_x - $west_x) / 3}] $north_y]]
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

# buffers left without loads, such as the net repair's old feed of the root
proc drop_unloaded_buffers {} {
    set block [ord::get_db_block]
    set dropped 0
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
                incr dropped
            }
        }
    }
    return $dropped
}
puts "clock balance: [drop_unloaded_buffers] clock buffers without loads removed"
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

# A chain from a tap in one band to a pin in the other would cross the bank
# row in a channel between banks (cause 4 in runs/top_clock_route.rst), so a
# pin in a band takes taps from its own band, the west strip and the east
# region only.
proc band {y} {
    set edge [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$y < $::row_south + $edge} {
        return -1
    }
    if {$y > $::row_north - $edge} {
        return 1
    }
    return 0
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

# A tap net that clocks registers routes on the signal layers, so a chain
# from such a net starts with a buffer beside the tap's driver and runs on from
# there on nets of buffers only, which take the clock layers.
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc build_chain {name tap_net pin_net x y {spacing 150.0} {pads 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [driver_xy $tap_net] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($distance / $spacing)))}]
    set lead [clocks_registers $tap_net]
    set chain {}
    set input $tap_net
    for {set index 0} {$index < $count + $pads + $lead} {incr index} {
        set buffer [odb::dbInst_create $block $::tap_master clock_tap_${name}_$index]
        [$buffer findITerm A] connect $input
        if {$index == $count + $pads + $lead - 1} {
            set output $pin_net
        } else {
            set output [odb::dbNet_create $block clock_tap_${name}_net$index]
            $output setSigType CLOCK
            $output setNonDefaultRule $::clock_first
        }
        [$buffer findITerm Y] connect $output
        set fraction [expr {min(1.0, ($index + 1.0 - $lead) / $count)}]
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
            if {$tap_net in $tried || [band $tap_y] * [band $y] < 0} {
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

# on_root, for a tree with a branch taken off: a net whose way up ends in a
# pin without a net is not on the root
proc reaches_root {net} {
    while {$net ne $::root} {
        if {$net eq "NULL"} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# taps: the outputs of buffers on the register tree, each with its arrival and
# place. The port's own net is left out, because the port's driver slows under
# the load of the taps, and so are the chains of pins already hung, which a
# second hanging of their own pin takes down.
proc collect_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [string match clock_tap_* [$net getName]] || ![reaches_root $net]} {
            continue
        }
        lassign [[$inst findITerm Y] getAvgXY] found tap_x tap_y
        lappend taps [list $net [arrival [$inst getName]/Y] $tap_x $tap_y]
    }
    return $taps
}

# The tree's first level
# The root buffer drives one first-level buffer beside it in the north band and
# one in the south band, 135 um away through the channel west of u_bank2
# (clknet_0_clk, which extracted at half its estimate in top-1.1-a). The south
# one is hung instead on a chain of its own from the root feed's first buffer,
# in the south band at the foot of the west strip, aimed at its north twin's
# arrival, so that both halves come through buffers of the same kind. Hung on
# the early trunk, which feeds the gates and banks too, it came 113 ps after
# its twin on the clock stage's global route.
set first_level {}
foreach iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend first_level $iterm
    }
}
set north_first {}
set south_first {}
foreach iterm $first_level {
    lassign [$iterm getAvgXY] found x y
    if {[band $y] > 0} {
        lappend north_first $iterm
    } elseif {[band $y] < 0} {
        lappend south_first $iterm
    }
}
if {[llength $north_first] && [llength $south_first]} {
    set aim [mean [lmap iterm $north_first {arrival [[$iterm getInst] getName]/A}]]
    foreach iterm $south_first {
        $iterm disconnect
    }
    set taps {}
    foreach tap [collect_taps] {
        if {[string match clock_root_* [[lindex $tap 0] getName]]} {
            lappend taps $tap
        }
    }
    foreach iterm $south_first {
        set name [[$iterm getInst] getName]
        lassign [hang $iterm $name/A $aim] tap reached
        puts [format "clock balance: %s on %s, at %.1f ps for %.1f" $name $tap $reached $aim]
    }
    detailed_placement
    estimate_parasitics -placement
}

# flops on the register tree, and behind each gate
set ungated {}
set gated {}
set ungated_flops {}
set gated_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[on_root $net $root]} {
        lappend ungated [arrival [$inst getName]/CLK]
        lappend ungated_flops [$inst getName]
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
        dict lappend gated_flops [$driver getName] [$inst getName]
    }
}
set flop_arrival [mean $ungated]
puts [format "clock balance: %d ungated flops at %.1f ps, bank insertion %.1f ps" [llength $ungated] $flop_arrival $bank_insertion]

set taps [collect_taps]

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
    dict set bank_boundary $name [dict keys $registers]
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

# Registers on upper nets
# The global router gives the clock layers only to clock nets that reach no
# register clock pin, so an upper net of the tree with a register on it runs on
# the signal layers (clknet_5_17_0_clk, 216 um on M2 and M3 with
# u_reset.reset_stage_reg on it, run clean-1). Such a register gets a buffer of
# its own beside it. The tree's dummy loads have no output net and stay.
proc drives_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            incr buffers [drives_net $inst]
        } elseif {[[$inst getMaster] getType] ne "BLOCK" && [drives_net $inst]} {
            lappend sinks $iterm
        }
    }
    if {!$buffers || ![llength $sinks] || [llength $sinks] > 2} {
        continue
    }
    foreach sink $sinks {
        set name [regsub -all {[^A-Za-z0-9]} [[$sink getInst] getName] _]
        set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$name]
        set leaf [odb::dbNet_create $block clock_leaf_${name}_net]
        $leaf setSigType CLOCK
        $sink disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $sink connect $leaf
        lassign [$sink getAvgXY] found x y
        $buffer setLocation [expr {$x - [$leaf_master getWidth] - 2 * $dbu}] $y
        $buffer setPlacementStatus PLACED
        puts "clock balance: [[$sink getInst] getName] on its own buffer, off [$net getName]"
        incr moved
    }
}
puts "clock balance: $moved registers taken off upper nets"
puts "clock balance: [mark_clock_first] upper nets on the rule clock_first"

# buffers of the builder's own gate tree, left without loads
puts "clock balance: [drop_unloaded_buffers] clock buffers without loads removed"
detailed_placement

# Clock nets across the bank row: in the west strip or the east region among
# other wires, never in a channel between banks
proc report_crossings {} {
    set block [ord::get_db_block]
    set west [[$block findInst u_bank0] getBBox]
    set east [[$block findInst u_bank3] getBBox]
    set in_channels 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set bands {}
        set xs {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            dict set bands [band $y] 1
            lappend xs $x
        }
        if {![dict exists $bands -1] || ![dict exists $bands 1]} {
            continue
        }
        if {[tcl::mathfunc::min {*}$xs] < [$west xMin] || [tcl::mathfunc::max {*}$xs] > [$east xMax]} {
            set way "beside the bank row"
        } else {
            set way "through a channel"
            incr in_channels
        }
        puts "clock balance: [$net getName] crosses the bank row $way"
    }
    return $in_channels
}
puts "clock balance: [report_crossings] clock nets cross the bank row through a channel"

# Second pass on a global route
# The pins above were hung on placement estimates, with every clock wire on M5.
# On the global route the flops behind the gates came 20 to 36 ps later than
# the register tree's at FF, and the egress gates' groups spread by 33 ps
# (top-grt-c, scripts/clock_groups.tcl), so the global-route stage put hold
# buffers on every path into a later group: 8,284 hold buffers in all, 1,203
# of them from the bypass registers into the skid and output registers and
# 1,643 on paths into the ingress group. So the tree is routed here as the
# global-route stage routes it, each hung pin's error against its aim is read
# on that route at SS, where the first pass aimed, and the pin is hung again
# once on placement estimates with its target moved by that error. The route
# itself is not kept: the next stage routes the repaired netlist afresh.
# Hanging the pins again from a second and a third route did not settle: the
# errors changed sign and stayed as large (runs/top_clock_route.rst).
proc group_mean {pins} {
    return [mean [lmap pin $pins {arrival $pin}]]
}
proc hung_errors {} {
    set errors {}
    set ungated_mean [group_mean [lmap flop $::ungated_flops {string cat $flop /CLK}]]
    dict for {gate flops} $::gated_flops {
        set group [group_mean [lmap flop $flops {string cat $flop /CLK}]]
        dict set errors $gate [list $gate/CLK [expr {$group - $ungated_mean}]]
    }
    if {[llength $::north_first] && [llength $::south_first]} {
        set aim [group_mean [lmap iterm $::north_first {string cat [[$iterm getInst] getName] /A}]]
        foreach iterm $::south_first {
            set name [[$iterm getInst] getName]
            dict set errors $name [list $name/A [expr {[arrival $name/A] - $aim}]]
        }
    }
    dict for {bank registers} $::bank_boundary {
        set boundary [expr {[llength $registers] ? [group_mean [lmap register $registers {string cat $register /CLK}]] : $ungated_mean}]
        dict set errors $bank [list $bank/clk [expr {[arrival $bank/clk] + $::bank_insertion - $boundary}]]
    }
    return $errors
}

# a hung pin's chain: the buffers named for it and their nets, back to its tap
proc unhang {iterm} {
    set block [ord::get_db_block]
    set name [regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && [string match clock_tap_${name}_* [$net getName]]} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "" || ![regexp "^clock_tap_${name}_\\d+\$" [$driver getName]]} {
            error "clock balance: chain of [[$iterm getInst] getName] not as hung"
        }
        set net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
    }
}

set_global_routing_layer_adjustment M2-$top_routing_layer 0.20
set route_options {}
if {[info exists route_critical_nets]} {
    lappend route_options -critical_nets_percentage $route_critical_nets
}
estimate_parasitics -placement
set placed_errors [hung_errors]
global_route -congestion_iterations 50 {*}$route_options
estimate_parasitics -global_routing
set routed_errors [hung_errors]
estimate_parasitics -placement
# the taps as they stand, their loads and the buffers removed since taken in
set taps [collect_taps]
set rehung 0
dict for {name entry} $routed_errors {
    lassign $entry pin error
    lassign [dict get $placed_errors $name] pin placed_error
    puts [format "clock balance: %s %+.1f ps from its aim on the global route, %+.1f ps on placement estimates" $name $error $placed_error]
    # The tree's first level is reported only: moving it would move every aim.
    if {abs($error) < 5.0 || [string match */A $pin]} {
        continue
    }
    set iterm [[$block findInst $name] findITerm [expr {[string match */clk $pin] ? "clk" : "CLK"}]]
    set before [arrival $pin]
    set target [expr {$before - $error}]
    unhang $iterm
    estimate_parasitics -placement
    lassign [hang $iterm $pin $target] tap reached
    puts [format "clock balance: %s hung again on %s, clock pin at %.1f ps for %.1f (was %.1f)" $name $tap $reached $target $before]
    incr rehung
}
puts "clock balance: $rehung pins hung again from the global route"
# A tap whose last chain was hung elsewhere drives nothing now, and its net
# kept this route's guides, which the next stage's route leaves to a net
# without loads: the detailed router then stopped on clock_spine_7/Y (DRT-0222).
# Such buffers go, and no net keeps this route's guides.
puts "clock balance: [drop_unloaded_buffers] clock buffers without loads removed"
foreach net [$block getNets] {
    $net clearGuides
}
detailed_placement
puts "clock balance: [mark_clock_first] more nets on the rule clock_first"
puts "clock balance: [report_crossings] clock nets cross the bank row through a channel"
