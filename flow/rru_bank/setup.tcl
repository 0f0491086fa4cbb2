# rru_bank settings shared by every stage
set design rru_bank
set clock_period 1111
set macro_masters {fakeregfile_128x64}
set hard_blocks {}
set sdc_func constraints/rru_bank_func.sdc
set sdc_shift constraints/rru_bank_shift.sdc
set top_routing_layer M6
set scan_chains 8
