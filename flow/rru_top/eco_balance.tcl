# Bank clock balance after routing, sourced by the routed ECO ahead of its
# timing round. Judged at FF, where the boundary skew is tightest.
#
# The clock round's repeater on u_bank2's chain could not stand at the
# midpoint of its net, which lies over the bank, and was legalised beside the
# chain's first buffer. u_bank2's clock pin then still came 15 ps after
# u_bank3's at FF, and 58 ps after the top registers it exchanges data with.
# The repeater moves to the channel, and a bank pin more than 10 ps after the
# median of the others gets the buffers of its own chain swapped to SLVT.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
report_figures "routed, before the bank balance"

# A chain repeater that was legalised beside its driver moves to the channel
# beside the macro that holds its midpoint, at the midpoint's height, where
# the chain's route runs down the macro's edge.
foreach inst [$block getInsts] {
    if {![string match eco_clock_repeater* [$inst getName]]} {
        continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set load [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lassign [[$driver getInst] getLocation] dx dy
    lassign [[$load getInst] getLocation] lx ly
    lassign [$inst getLocation] rx ry
    if {abs($rx - $dx) + abs($ry - $dy) > 20 * $dbu || abs($lx - $dx) + abs($ly - $dy) < 100 * $dbu} {
        continue
    }
    set mx [expr {($dx + $lx) / 2}]
    set my [expr {($dy + $ly) / 2}]
    set macros [lmap other [$block getInsts] {expr {[[$other getMaster] isBlock] ? [$other getBBox] : [continue]}}]
    foreach box $macros {
        if {$mx < [$box xMin] || $mx > [$box xMax] || $my < [$box yMin] || $my > [$box yMax]} {
            continue
        }
        # the nearer side, and the edge of the next macro across the channel
        set west [expr {$mx - [$box xMin] <= [$box xMax] - $mx}]
        set edge [expr {$west ? [$box xMin] : [$box xMax]}]
        set across [expr {$west ? 0 : [[$block getDieArea] xMax]}]
        foreach other $macros {
            if {[$other yMax] < [$box yMin] || [$other yMin] > [$box yMax]} {
                continue
            }
            if {$west && [$other xMax] <= $edge && [$other xMax] > $across} {
                set across [$other xMax]
            } elseif {!$west && [$other xMin] >= $edge && [$other xMin] < $across} {
                set across [$other xMin]
            }
        }
        set mx [expr {($edge + $across) / 2 - [[$inst getMaster] getWidth] / 2}]
    }
    $inst setLocation $mx $my
    puts [format "eco balance: %s moved from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
        [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}] [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
}

set pins {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    dict set pins $bank [get_property [get_pins $bank/clk] arrival_max_rise]
}
dict for {bank arrival} $pins {
    set others [lsort -real [dict values [dict remove $pins $bank]]]
    set median [lindex $others 1]
    puts [format "eco balance: %s clock pin at %.1f ps, median of the others %.1f ps" $bank $arrival $median]
    if {$arrival <= $median + 10} {
        continue
    }
    # the chain back from the pin to the first net shared with other sinks
    set pin [get_pins $bank/clk]
    while 1 {
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1 && $pin ne [get_pins $bank/clk]} {
            break
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
            break
        }
        if {$vt ne "SL"} {
            $inst swapMaster [$db findMaster ${stem}SL]
            puts "eco balance: [$inst getName] $master -> ${stem}SL"
        }
        set pin [get_pins [$inst getName]/A]
    }
    puts [format "eco balance: %s clock pin now at %.1f ps" $bank [get_property [get_pins $bank/clk] arrival_max_rise]]
}
report_figures "after the bank balance"
