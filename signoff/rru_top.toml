include = ["signoff/rru_top.limits.toml", "signoff/rru_top_feed.toml"]
design = "designs/rru_top.json"
patience = 8

[files]
synth = "build/rru_top/1_synth.v"
odb = "build/rru_top/6_final.odb"
gds = "build/rru_top/6_final.gds"

# reset_core on the two seeds whose stimulus fault was fixed, and apb with the
# core clock 1% faster than apb_pclk; the design's bench list already holds the
# tool's twelve runs. The bench takes the first +period_ns, ahead of the one
# that the tool appends.
[[extra_bench]]
top = "rru_tb"
files = ["tb/rru_model.sv", "tb/rru_traffic.sv", "tb/rru_tb.sv"]
plusargs = ["+test=reset_core +seed=3", "+test=reset_core +seed=5", "+test=apb +seed=1 +period_ns=9.9"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/rru_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_top_shift.sdc"]

# scan_en free, timed to every enable against the shift clock
[[mode]]
name = "scan_enable"
sdc = ["constraints/rru_top_scan_enable.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "rru_bank"
lef = "build/rru_bank/rru_bank.lef"
gds = "build/rru_bank/6_final.gds"
lib = { slow = "build/rru_bank/rru_bank_ss.lib", typical = "build/rru_bank/rru_bank_tt.lib", fast = "build/rru_bank/rru_bank_ff.lib" }

# the scan enable mode runs on the shift clocks
[[timing.clock]]
name = "clk"
modes = ["scan_enable"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_pclk"
modes = ["scan_enable"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ready signals: the far neighbours' budgets, as for the forward signals (design review S3)
[[timing.port]]
name = ["plc_tready"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["cpl_ready"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["rsp_tready"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["post_ready"]
modes = ["func"]
output_ns = [0.0, 0.450]

# scan ports of the chip's test controller
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan shift at 100 MHz keeps the functional budgets
[[timing.port]]
name = ["rsp_*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["rsp_tready"]
modes = ["shift", "scan_enable"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["post_*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["post_ready"]
modes = ["shift", "scan_enable"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["plc_*"]
modes = ["shift", "scan_enable"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["plc_tready"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["cpl_*"]
modes = ["shift", "scan_enable"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cpl_ready"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# the tester's scan enable, from the south edge like the scan inputs
[[timing.port]]
name = ["scan_en"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched after placement"

# feed points of the grid, generated from the floorplan (make feed-points)
[[rebuilt]]
committed = "signoff/rru_top_feed.toml"
built = "build/rru_top/feed.toml"

# lockup latches of the scan chains, added at stitching
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (transparent low, on the launching clock) in front of every bank and where a top scan segment enters the APB clock"

# Unused and constant pins of the interface specification (Ports, Completion format, Registers)
[[allow]]
what = "constant_output"
names = ["cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]", "cpl_data[16]", "cpl_data[17]",
         "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]",
         "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "completion word bits 31 to 11 are zero by the completion format"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]",
         "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "registers are word addressed, and the only writable bit is CONTROL bit 0"

# Crossings between apb_pclk and clk, and the two asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_reg", "u_regs.acknowledge_reg"]
reason = "four-phase register handshake: each level crosses through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_word[*]_reg", "u_regs.access_clear_reg"]
reason = "held in the APB domain while the request is up; the core reads them only once its synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot[*]_reg"]
reason = "held in the core domain while the acknowledge is up; the APB side loads it only once its synchronised acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_active_reg"]
reason = "core reset level for the APB side, into a reset synchroniser on apb_pclk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "APB reset, asserted at once and released through a reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["egress_reset_sync_n_reg"]
reason = "plc_tvalid's own reset register, cleared by rst_n and loaded from egress_reset_n, which is still low when rst_n releases and rises cycles later on clk, so the release never changes it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted at once and released through a reset synchroniser"

[[crossing]]
scheme = "other"
from = ["scan_lockup_bank0_3"]
to = ["u_bank0.scan_in"]
reason = "scan path from the APB flops of chain 3 into u_bank0. In the scan modes apb_pclk and clk are one tester clock in phase, the link is timed, and the lockup latch holds the bit for half a period; in func mode scan_en holds every scan enable low, so the bank's first scan flop never takes it"
