# Top partition with the eight banks, as implemented

include = "signoff/icc_top.limits.toml"
design = "designs/icc_top.json"

[files]
synth = "build/icc_top/icc_top.v"
def = "build/icc_top/final.def"
gds = "build/icc_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "icc_bank"
lef = "build/icc_bank/icc_bank.lef"
gds = "build/icc_bank/final.gds"
lib = { slow = "build/icc_bank/icc_bank_slow.lib", typical = "build/icc_bank/icc_bank_typical.lib", fast = "build/icc_bank/icc_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/icc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icc_top.sdc"]

# scan ports: static in functional use, shifted at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# other ports keep their functional budgets while the chains shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
