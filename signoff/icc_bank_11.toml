# Cache bank partition of release 1.1, with spare cells

include = "signoff/icc_bank.limits.toml"
design = "designs/icc_bank.json"

# The bank's RTL is unchanged in 1.1, so its synthesized netlist is 1.0's.
[files]
synth = "build/icc_bank/icc_bank.v"
def = "build/r11/icc_bank/final.def"
gds = "build/r11/icc_bank/final.gds"

# The spares go into free sites of the signed-off 1.0 bank, every other cell
# where it was. The fillers that they displace are not counted as placement.
[frozen]
start = "build/icc_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# spare flops, added with their clock pins on the group's tie-low cell
except = ["spare_*_dffhqn_*"]
reason = "release 1.1 adds spare groups for metal-only changes to the signed-off 1.0 bank; the spare flops count as new clock sinks although their clock pins are tied low and no clock net reaches them"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

[[mode]]
name = "func"
sdc = ["constraints/icc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icc_bank.sdc"]

# bank pins: the channel and the top take 875 ps of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]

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
