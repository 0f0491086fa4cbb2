# rru_top power grid

# rails on M1 and M2, straps on M5, M6 and M7, pins out on M7
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um. The rows beside the banks' halo draw their current
# through the rails, and a rail is fed only where an M5 strap of its net crosses it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# east region, from the end of the bank row to the core edge
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set bank_row_end [expr {[$bank3 xMax] / double($dbu) - $core_x0}]

# The staging SRAMs and the key table draw about 160 mA here, and the chip's
# M8 feeds each rail only every 40 um, so the M7 straps carry it up to 20 um.
# Six more pairs go into every 10.8 um pitch, 1.536 um apart (24 M7 tracks).
set east_m7 [expr {floor(($bank_row_end - 2.0) / 10.8) * 10.8 + 2.0}]
foreach shift {1.536 3.072 4.608 6.144 7.68 9.216} {
    set offset [expr {$east_m7 + $shift}]
    set count [expr {int(($core_x1 - $core_x0 - $offset - 0.944) / 10.8) + 1}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $offset \
        -number_of_straps $count -snap_to_grid
}

# banks: one more M7 pair, its VDD strap over the bank's middle. The IR solver
# draws each bank's current at the middle of its M6 pins.
foreach bank $banks {
    set middle [expr {([[$bank getBBox] xMin] + [[$bank getBBox] xMax]) / 2.0 / $dbu}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset [expr {$middle - $core_x0}] \
        -number_of_straps 1 -starts_with POWER
}

# north band: the banks' halo removes the VSS strap of the lowest core M6 pair,
# so one more pair is placed right above it to feed the M5 straps over the
# band's lowest rows. It starts 0.328 um above the core pair's VDD strap,
# because pdngen drops a strap placed nearer.
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set halo_top [expr {[$bank3 yMax] / double($dbu) + $halo - $core_y0}]
set north_m6 [expr {floor(($halo_top - 0.513) / 5.4) * 5.4 + 0.513 + 1.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $north_m6 -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays put cuts 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# banks: their M6 pins meet the M7 straps that cross them
define_pdn_grid -name bank -macro -cells rru_bank -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their supply pins are M4 bars, crossed by M5 pairs every 0.54 um
# over the whole macro. The IR solver draws each bar's current at its middle,
# so the offset puts a VDD strap 0.1 um west of it.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [list $halo $halo $halo $halo] \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.288 -starts_with POWER -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
