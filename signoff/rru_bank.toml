include = "signoff/rru_bank.limits.toml"
design = "designs/rru_bank.json"
patience = 4

[files]
synth = "build/rru_bank/1_synth.v"
odb = "build/rru_bank/6_final.odb"
gds = "build/rru_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rru_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_bank_shift.sdc"]

# scan_en free, timed to every enable against the shift clock
[[mode]]
name = "scan_enable"
sdc = ["constraints/rru_bank_scan_enable.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# only in the top's bench, which tests the bank where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the scan enable mode runs on the shift clock
[[timing.clock]]
name = "clk"
modes = ["scan_enable"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Bank budgets from the top's floorplan (design plan, timing budgets)
[[timing.port]]
name = ["rsp_*", "post_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["plc_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

# the reset comes from a register of the top's reset tree beside the bank
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]

# scan ports, joined to the neighbouring bank's chain or the top's lockup latch
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# scan shift at 100 MHz keeps the functional budgets
[[timing.port]]
name = "*"
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["post_tag[0]", "post_tag[1]"]
reason = "the top sends a post to the bank of tag[1:0], so every post a bank sees has the same two low bits and the bank keeps only tag[6:2]"
