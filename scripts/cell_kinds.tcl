# Cells of one database by kind, and against a reference database (the same
# level, an earlier build) the change by kind, with the cells whose master
# changed counted as resized. Taps and fill are left out, as in the flow's cell
# count. Kinds follow the master types and the names that the tools and our
# own scripts give the cells they add:
#   macro      SRAMs and hardened blocks
#   tie        tie cells
#   hold       hold*                          repair_timing -hold
#   clock      clkbuf*, clkload*, clock_*, delaybuf*, clocksram*, and the
#              clock gates                    tree builder and clock_balance.tcl
#   repeater   every other name the repair gives (place*, wire*, rebuffer*,
#              split*, loadslew*, input*, output*, max_*, gain*, eco_* ...)
#   logic      synthesis's own cells (_NNN_ and register names)
# usage: DB=a.odb [REF_DB=b.odb] openroad -exit scripts/cell_kinds.tcl
proc kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} { return macro }
    if {[string match CORE_TIE* $type]} { return tie }
    if {[string match ICG* $master]} { return clock }
    if {[regexp {^hold[0-9]} $name]} { return hold }
    if {[regexp {^(clkbuf|clkload|clock_|delaybuf|clocksram)} $name]} { return clock }
    if {[regexp {^_[0-9]+_$} $name] || [regexp {[\\.\[]} $name] || [string match *_reg* $name]} { return logic }
    return repeater
}

proc cells {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set cells [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} { continue }
        dict set cells [$inst getName] [list [kind $inst] [$master getName]]
    }
    return $cells
}

set kinds {macro logic tie clock repeater hold}
set cells [cells $env(DB)]
set total [dict create]
dict for {name value} $cells { dict incr total [lindex $value 0] }
puts "cell_kinds: $env(DB): [dict size $cells] cells"
foreach kind $kinds {
    puts [format "cell_kinds:   %-9s %7d" $kind [expr {[dict exists $total $kind] ? [dict get $total $kind] : 0}]]
}
if {[info exists env(REF_DB)]} {
    set ref [cells $env(REF_DB)]
    set added [dict create]; set removed [dict create]; set resized [dict create]
    dict for {name value} $cells {
        if {![dict exists $ref $name]} {
            dict incr added [lindex $value 0]
        } elseif {[lindex [dict get $ref $name] 1] ne [lindex $value 1]} {
            dict incr resized [lindex $value 0]
        }
    }
    dict for {name value} $ref {
        if {![dict exists $cells $name]} { dict incr removed [lindex $value 0] }
    }
    puts "cell_kinds: against $env(REF_DB): [dict size $ref] cells"
    puts [format "cell_kinds:   %-9s %7s %7s %7s %7s" kind ref added removed resized]
    foreach kind $kinds {
        set row {}
        foreach d [list $total $added $removed $resized] { lappend row [expr {[dict exists $d $kind] ? [dict get $d $kind] : 0}] }
        set r 0
        dict for {name value} $ref { if {[lindex $value 0] eq $kind} { incr r } }
        puts [format "cell_kinds:   %-9s %7d %7d %7d %7d" $kind $r {*}[lrange $row 1 end]]
    }
}
