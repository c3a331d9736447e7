# Cache bank partition, 900 MHz grade, placed trial

include = "signoff/icc_bank_900.limits.toml"
design = "designs/icc_bank_900.json"

# The trial stops after placement, so only the early run is made on it. The
# GDS is where a routed trial would write it.
[files]
synth = "build/study900/icc_bank/icc_bank.v"
def = "build/study900/icc_bank/place.def"
gds = "build/study900/icc_bank/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

[[mode]]
name = "func"
sdc = ["constraints/study900/icc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/study900/icc_bank.sdc"]

# bank pins: the channel and the top take 70% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# core reset: asserted at once, released through the bank's own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer u_reset_sync, whose output resets the bank's control registers synchronously"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
