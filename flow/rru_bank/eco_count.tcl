# Cells added, removed, moved and resized by the ECO, taps and fill aside
proc cells {database} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set cells {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
            dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

set base [cells $::env(BASE_DATABASE)]
set eco [cells $::env(DATABASE)]

set added {}
set moved {}
set resized {}
dict for {name entry} $eco {
    if {![dict exists $base $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base $name] master location orient
    if {[lindex $entry 1] ne $location || [lindex $entry 2] ne $orient} {
        lappend moved $name
    }
    if {[lindex $entry 0] ne $master} {
        lappend resized "$name $master -> [lindex $entry 0]"
    }
}
set removed [lmap name [dict keys $base] {expr {[dict exists $eco $name] ? [continue] : $name}}]

set limit [expr {0.02 * [dict size $base]}]
set changed [expr {[llength $added] + [llength $moved]}]
set report [open $::env(OUTPUT) w]
puts $report [format "base %d cells, ECO %d cells" [dict size $base] [dict size $eco]]
puts $report [format "added %d, removed %d, moved %d, resized %d" [llength $added] [llength $removed] [llength $moved] [llength $resized]]
puts $report [format "added or moved %d of %d (%.2f%%), limit 2%% (%d)" $changed [dict size $base] [expr {100.0 * $changed / [dict size $base]}] [expr {int($limit)}]]
foreach kind {added removed moved resized} {
    foreach item [set $kind] {
        puts $report "$kind $item"
    }
}
close $report
puts [format "eco count: %d added, %d removed, %d moved, %d resized; %d added or moved against a limit of %d" \
    [llength $added] [llength $removed] [llength $moved] [llength $resized] $changed [expr {int($limit)}]]
if {$changed > $limit} {
    error "eco count: $changed cells added or moved, over 2% of [dict size $base]"
}
