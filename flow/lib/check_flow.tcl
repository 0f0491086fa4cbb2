# CI checks on a placed level: names in both SDCs, unconstrained endpoints,
# macro legality and supply connections. Any failure stops with exit status 1.
source flow/lib/session.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Every name in the constraints matches an object, and every endpoint has a
# constraint in the functional mode. The shift SDC is read afterwards for its
# names only, because it adds to the functional constraints instead of
# replacing them.
proc read_checked {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {not found|no valid objects} $line]} {
            lappend ::failures "$sdc: $line"
        }
    }
}
read_checked $sdc_func
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "check_setup: unconstrained endpoints, unclocked registers or loops (listed above)"
}
read_checked $sdc_shift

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

if {[llength $failures]} {
    puts "FLOW CHECK FAILED on $build/3_place.odb, [llength $failures] faults:"
    foreach failure [lrange $failures 0 49] {
        puts "  $failure"
    }
    exit 1
}
puts "flow check passed: $build/3_place.odb"
