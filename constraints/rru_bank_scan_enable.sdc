# rru_bank, scan enable mode: scan_en switching between shift and capture (ps, fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM views are typical only, so they take twice the cells' margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]

# scan
# No value is held on scan_en or on any enable, so that its paths to every scan
# flop's enable and every clock gate's test enable are timed against the shift
# clock, as well as both inputs of every scan flop.

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The functional budgets hold in shift too, which keeps one set of numbers per port.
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
