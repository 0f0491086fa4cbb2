# rru_top, scan enable mode: scan_en switching between shift and capture (ps, fF)

# clocks
# In the scan modes both ports carry one tester clock, in phase, so the two
# clocks are related and the scan links between them are timed like any other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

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
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# responses, west edge
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" rsp_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rsp_*]
set_output_delay {*}$core -max 500 [get_ports rsp_tready]
set_output_delay {*}$core -min 0 [get_ports rsp_tready]

# posts, north edge
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" post_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" post_*]
set_output_delay {*}$core -max 450 [get_ports post_ready]
set_output_delay {*}$core -min 0 [get_ports post_ready]

# placements, east edge, to the far neighbour
set_output_delay {*}$core -max 610 [get_ports -filter "direction == output" plc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" plc_*]
set_input_delay {*}$core -max 610 [get_ports plc_tready]
set_input_delay {*}$core -min 0 [get_ports plc_tready]

# completions, north edge
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" cpl_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cpl_*]
set_input_delay {*}$core -max 450 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]

# APB, half its cycle outside
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# scan ports, from and to the chip's test pins on the south edge
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n and apb_presetn assert asynchronously: their assertion must reach every
# register and forced handshake output within one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n apb_presetn}]
# Their release is retimed by the reset synchronizers, so they have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# crossings between clk and apb_pclk
# The functional crossings from the APB side into the core are taken only in
# capture, which crosses the two clocks asynchronously, as in functional
# operation, so they have no hold relation here. The functional mode bounds them.
set_false_path -hold -from [get_cells {u_regs.request_reg u_regs.access_clear_reg u_regs.access_word*}] -to [get_clocks clk]
