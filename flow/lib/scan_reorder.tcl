# Scan chains reordered by clock leaf once the tree is built
#
# Each chain keeps its flops and its ends. Flops on one leaf net follow each
# other, and the leaves follow the walk of the stitching, so only the links
# between leaves see clock skew and need hold buffers.

# The next flop of a chain, or its end (a lockup latch, an inverter to a bank,
# or the driver of a scan output port), on a net or behind the repair's buffers
# on it.
proc scan_end {iterm} {
    set inst [$iterm getInst]
    if {[string match {scan_lockup*} [$inst getName]] || [string match {scan_invert*} [$inst getName]]} {
        return 1
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach bterm [[$output getNet] getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc scan_find {net kind {depth 0}} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$kind eq "next" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {$kind eq "tail" && [scan_end $iterm]} {
            return $iterm
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    if {$depth < 3} {
        foreach inst $buffers {
            set found [scan_find [[$inst findITerm Y] getNet] $kind [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc scan_next {net} {
    return [scan_find $net next]
}

proc scan_tail {net} {
    return [scan_find $net tail]
}

set reorder_block [ord::get_db_block]

# Repair buffers that serve only scan links come out, so that each link is a
# plain net from one element to the next. The routed repair puts back what the
# new order needs.
proc scan_link_load {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    return [expr {[string match {scan_lockup*} [$inst getName]] || [string match {scan_invert*} [$inst getName]]}]
}
set bypassed 0
set round -1
while {$bypassed > $round} {
    set round $bypassed
    foreach inst [$reorder_block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [string match {scan_input*} [$inst getName]]} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 0 || [llength [lmap iterm $loads {expr {[scan_link_load $iterm] ? [continue] : $iterm}}]]} {
            continue
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr bypassed
    }
}
puts "scan reorder: $bypassed buffers on scan links taken out"

set reorder_listing [open $build/scan_chains_cts.txt w]
puts $reorder_listing "# chain position flop leaf_net"
set reorder_links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [$reorder_block findNet scan_in_buffered$chain]
    if {$head eq "NULL"} {
        error "scan reorder: no net scan_in_buffered$chain"
    }

    set position 0
    while {$head ne ""} {
        # the chain as stitched
        set order {}
        set net $head
        while {[set flop [scan_next $net]] ne ""} {
            lappend order $flop
            set net [[$flop findITerm QN] getNet]
        }
        set tail [scan_tail $net]
        if {$tail eq "" || [llength $order] == 0} {
            error "scan reorder: chain $chain has [llength $order] flops and no end"
        }

        # leaves in the order of their first flop, flops in stitched order within
        set start $position
        set leaves {}
        set position $start
        foreach flop $order {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {![dict exists $leaves $leaf]} {
                dict set leaves $leaf [list [expr {$position - $start}] {}]
            }
            dict set leaves $leaf [list [lindex [dict get $leaves $leaf] 0] [concat [lindex [dict get $leaves $leaf] 1] [list $flop]]]
            incr position
        }
        set groups [lsort -integer -index 0 [dict values $leaves]]
        set new_order {}
        foreach group $groups {
            lappend new_order {*}[lindex $group 1]
        }

        # no chain ends on a synchronizer's first stage
        set last [llength $new_order]
        while {[incr last -1] > 0 && [string match *first_stage_reg [[lindex $new_order $last] getName]]} {}
        set new_order [concat [lreplace $new_order $last $last] [list [lindex $new_order $last]]]

        # restitch
        set previous $head
        set position $start
        foreach flop $new_order {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
            puts $reorder_listing "$chain $position [$flop getName] [[[$flop findITerm CLK] getNet] getName]"
            incr position
        }
        $tail disconnect
        $tail connect $previous
        incr reorder_links [expr {[dict size $leaves] - 1}]
        puts "scan reorder: chain $chain, [llength $new_order] flops on [dict size $leaves] leaves"

        # past a lockup latch between clocks, the chain goes on
        set head ""
        if {[string match {scan_lockup_apb*} [[$tail getInst] getName]]} {
            set head [[[$tail getInst] findITerm Q] getNet]
        }
    }
}
close $reorder_listing
puts "scan reorder: $reorder_links links between leaves"
