# rru_top ECO: the routed base top with the ECO revision's bank in place
#
# The ECO changes only the bank, so the top keeps every cell and wire of its
# base. The ECO bank must have the base bank's outline and pins, which this
# script checks against the master in the base database before the top is
# timed with the ECO bank's views. The timing ECO of the final stage follows.
source flow/lib/session.tcl
source flow/lib/report.tcl
read_db $::env(BASE_BUILD)/6_final.odb
set block [ord::get_db_block]
set base_master [[ord::get_db] findMaster rru_bank]

# outline and pins of the ECO bank against the base
set eco_db [odb::dbDatabase_create]
odb::read_lef $eco_db $platform/lef/asap7_tech_1x_201209.lef
set eco_lib [odb::read_lef $eco_db [dict get $block_views rru_bank]/rru_bank.lef]
set eco_master [$eco_lib findMaster rru_bank]
if {$eco_master eq "NULL"} {
    error "top eco: no rru_bank in the ECO bank's LEF"
}

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}

set differences 0
foreach property {getWidth getHeight} {
    if {[$base_master $property] != [$eco_master $property]} {
        puts "top eco: bank outline differs ($property [$base_master $property] against [$eco_master $property])"
        incr differences
    }
}
set base_pins [pin_shapes $base_master]
set eco_pins [pin_shapes $eco_master]
foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $eco_pins]]] {
    if {![dict exists $base_pins $name] || ![dict exists $eco_pins $name]} {
        puts "top eco: pin $name is in one bank only"
        incr differences
    } elseif {[dict get $base_pins $name] ne [dict get $eco_pins $name]} {
        puts "top eco: pin $name has other shapes"
        incr differences
    }
}
if {$differences} {
    error "top eco: the ECO bank differs from the base bank in $differences outline or pin items"
}
puts "top eco: the ECO bank has the base bank's outline and all [dict size $base_pins] pins"

# the base top, timed with the ECO bank's views
# The SDC measures the mean clock arrival for the port budgets when it is
# read, so it comes after the wires, which are read again after it for the
# loads that it sets (flow/lib/eco_timing.tcl).
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(BASE_BUILD)/6_final.spef
}
read_sdc $sdc_func
foreach corner $corners {
    read_spef -corner $corner $::env(BASE_BUILD)/6_final.spef
}
report_figures "base top with the ECO bank"
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $build/6_eco_start_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded >> $build/6_eco_start_timing.rpt

write_db $build/6_final.odb
