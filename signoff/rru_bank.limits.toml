# Valerian-RRU bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                     # ceiling: twice the planned 26,000

[limits]
ir_drop_pct = 0.9                 # the bank's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                 # 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"           # outline at 46% starting utilization: 75.17 x 129.60 um
max = 9750
