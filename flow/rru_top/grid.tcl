# rru_top power grid

# rails on M1 and M2, straps on M5, M6 and M7, pins out on M7
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays put cuts 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# banks: their M6 pins meet the M7 straps that cross them
define_pdn_grid -name bank -macro -cells rru_bank -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins are M4 bars, joined by the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
