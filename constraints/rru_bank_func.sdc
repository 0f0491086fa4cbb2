# rru_bank, functional mode (ps, fF)

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM views are typical only, so they take twice the cells' margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]

# scan
# Scan shift is off in functional operation: the enable is held low whenever the core runs.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Dispatch and post dispatch registers in the top drive rsp_* and post_* over up
# to 300 um, and plc_* runs up to 350 um to the merge register. A repeated wire
# costs about 1 ps/um at SS, so with the far register's clock-to-output and
# setup each side needs 400 to 450 ps. We give the outside 600 ps and keep about
# 480 ps for the bank's own port logic.
set inputs [get_ports {rsp_* post_*}]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 [get_ports plc_*]
set_output_delay {*}$outside -min 0 [get_ports plc_*]

# reset from a register of the top's reset tree
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports, chained between banks like the data ports
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
