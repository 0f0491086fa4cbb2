# rru_top floorplan: four banks in a row between a north and a south band,
# responses in from the west, placements out to the east

set margin 1.08
set halo 2.0
set west_strip 20.0
set channel 8.0
set east_region 45.0
set keep_out 25.0

proc masters_instances {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc size_um {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# die: the bank row and the monitor site set the width, and the die is half as tall as it is wide
set banks [masters_instances rru_bank]
lassign [size_um [lindex $banks 0]] bank_width bank_height
set core_width [expr {$west_strip + 4 * $bank_width + 3 * $channel + $keep_out + $east_region}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 2.16) * 2.16}]
set die_height [expr {ceil($die_width / 2 / 2.16) * 2.16}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "die %.2f x %.2f um, bank %.2f x %.2f um" $die_width $die_height $bank_width $bank_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# The height left over the bank row is shared between the north band (30 um
# planned) and the south band (25 um planned).
set spare [expr {$core_height - $bank_height - 30 - 25}]
set south_band [expr {25 + $spare / 2}]
set bank_y [expr {$margin + $south_band}]

# The halo's lower edge must lie 0.16 um above a row's rail. Nearer, pdngen
# drops the rail's M2 to M5 vias under the bank (PDN-0195), and the south
# band's top rail is then fed only from its ends. The bank is 480 rows tall, so
# the upper edge then lies 0.16 um below a rail too.
set row_phase [expr {fmod($bank_y - $halo - $margin, 0.27)}]
set bank_y [expr {$bank_y + 0.16 - $row_phase}]
puts [format "north band %.1f um, south band %.1f um" [expr {30 + $spare / 2}] $south_band]

# banks u_bank0 to u_bank3 west to east, all R0; u_bank3 steps east by the monitor site
set x [expr {$margin + $west_strip}]
foreach inst $banks {
    if {[$inst getName] eq "u_bank3"} {
        set x [expr {$x + $keep_out}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation R0
    set x [expr {$x + $bank_width + $channel}]
}

# Monitor site between u_bank2 and u_bank3 at mid-height of the bank row: no
# cells, and no wires below M5.
set bank2 [[$block findInst u_bank2] getBBox]
set bank3 [[$block findInst u_bank3] getBBox]
set gap_center [expr {([$bank2 xMax] + [$bank3 xMin]) / 2.0 / $dbu}]
set keep_out_box [list [expr {$gap_center - $keep_out / 2}] [expr {$bank_y + $bank_height / 2 - $keep_out / 2}] \
    [expr {$gap_center + $keep_out / 2}] [expr {$bank_y + $bank_height / 2 + $keep_out / 2}]]
create_blockage -region $keep_out_box
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keep_out_box {expr {round($value * $dbu)}}]
}

# The channels between banks are plain: rows stop at them over the bank row's
# height, the monitor site included, so that no cell is placed there. M7 runs
# north-south, so a wire between cells in two channels has to go round a bank
# through a band; clock nets between channels routed up to four times their
# length in the first global route (top-grt-2).
proc cut_rows {box} {
    set block [ord::get_db_block]
    lassign $box cut_x0 cut_y0 cut_x1 cut_y1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $cut_y0 || [$row_box yMin] >= $cut_y1} {
            continue
        }
        if {[$row_box xMax] <= $cut_x0 || [$row_box xMin] >= $cut_x1} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set west_sites [expr {max(0, ($cut_x0 - [$row_box xMin]) / $spacing)}]
        set east_x [expr {max([$row_box xMin], [$row_box xMin] + (($cut_x1 - [$row_box xMin] + $spacing - 1) / $spacing) * $spacing)}]
        set east_sites [expr {max(0, ([$row_box xMax] - $east_x) / $spacing)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site [$row_box xMin] [$row_box yMin] $orient HORIZONTAL $west_sites $spacing
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x [$row_box yMin] $orient HORIZONTAL $east_sites $spacing
        }
    }
}
foreach west [lrange $banks 0 2] east [lrange $banks 1 3] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    cut_rows [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}

# east region: staging buffer in two columns of five, key table on the west
# column's north end, all R0 with pins west towards the egress logic
set staging [masters_instances fakeregfile_64x64]
lassign [size_um [lindex $staging 0]] staging_width staging_height
set east_x [expr {[$bank3 xMax] / double($dbu) + $channel}]
set columns [list [expr {$east_x + 10}] [expr {$east_x + 10 + $staging_width + 10}]]
set key_table [masters_instances fakeregfile_128x64]
lassign [size_um [lindex $key_table 0]] key_width key_height
set pitch [expr {$staging_height + 1.08}]
set stack_y [expr {$margin + ($core_height - 5 * $pitch - $halo - $key_height) / 2}]
foreach inst $staging index [lsearch -all $staging *] {
    set column [lindex $columns [expr {$index / 5}]]
    place_macro -macro_name [$inst getName] -location [list $column [expr {$stack_y + ($index % 5) * $pitch}]] -orientation R0
}
place_macro -macro_name [[lindex $key_table 0] getName] \
    -location [list [lindex $columns 0] [expr {$stack_y + 5 * $pitch + $halo}]] -orientation R0

# taps and end caps, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# pins by edge
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set_io_pin_constraint -region left:* -pin_names [port_names {rsp_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {plc_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {post_* cpl_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {apb_* scan_* clk rst_n}]
# Five tracks between pins: at two, the 620 placement outputs sat in 30 um of
# the east edge and overflowed M4 and M6 there at global route.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 5 -min_distance_in_tracks -corner_avoidance 2

# power grid
source flow/rru_top/grid.tcl
