# Valerian-RRU top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                     # ceiling: twice the planned 14,000 of its own

[limits]
ir_drop_pct = 2.0                 # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeregfile_64x64 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                 # 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0                  # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["post_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["plc_*"]
modes = ["func"]
output_ns = [0.0, 0.610]          # far neighbor

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_rsp_beats_per_kcycle"   # one response beat per cycle, 460 Gb/s
min = 1000

[[goal]]
figure = "bench_header_latency_cycles"  # response header to first placement beat
max = 14

[[goal]]
figure = "die_area_um2"           # 2:1 outline around the bank row: 416.88 x 209.52 um
max = 87400
