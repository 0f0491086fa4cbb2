# rru_top settings shared by every stage
set design rru_top
set clock_period 1111
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set hard_blocks {rru_bank}
set sdc_func constraints/rru_top_func.sdc
set sdc_shift constraints/rru_top_shift.sdc
set top_routing_layer M7
set scan_chains 8

# synthesis keeps every register name and gives each constant its own tie cell
set keep_register_names 1
set tie_per_load 1
