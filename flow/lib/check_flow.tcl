# CI checks on a placed and stitched level: names in the constraints and
# unconstrained endpoints in each mode, macro legality and supply connections.
# One mode a session, since each SDC stands alone. Any failure stops with exit
# status 1.
source flow/lib/session.tcl
set database $::env(DATABASE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc finish_check {} {
    if {[llength $::failures]} {
        puts "FLOW CHECK FAILED on $::database in $::mode mode, [llength $::failures] faults:"
        foreach failure [lrange $::failures 0 49] {
            puts "  $failure"
        }
        exit 1
    }
    puts "flow check passed: $::database in $::mode mode"
    exit 0
}

# every name in the mode's constraints matches an object, and every endpoint
# has a constraint
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_$mode.sdc"}]
if {![file exists $sdc]} {
    lappend failures "no constraints for $mode mode: $sdc"
    finish_check
}
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend failures "$sdc: $line"
    }
}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "check_setup in $mode mode: unconstrained endpoints, unclocked registers or loops (listed above)"
}
if {$mode ne "func"} {
    finish_check
}

# macros placed and fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# every supply pin on a net of its kind, and each grid reaching its pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

finish_check
