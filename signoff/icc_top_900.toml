# Top partition, 900 MHz grade, placed trial of the base 1.2 top

include = "signoff/icc_top_900.limits.toml"
design = "designs/icc_top_900.json"

# The trial is synthesized from the 1.2 RTL and placed on the released
# floorplan and pins. It stops after placement, so only the early run is made
# on it. The GDS is where a routed trial would write it.
[files]
synth = "build/study900/icc_top/icc_top.v"
def = "build/study900/icc_top/place.def"
gds = "build/study900/icc_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

# The banks are the placed trial bank's abstract and views, written with an
# ideal clock.
[[macro]]
name = "icc_bank"
lef = "build/study900/icc_bank/icc_bank.lef"
gds = "build/study900/icc_bank/final.gds"
lib = { slow = "build/study900/icc_bank/icc_bank_slow.lib", typical = "build/study900/icc_bank/icc_bank_typical.lib", fast = "build/study900/icc_bank/icc_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/study900/icc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/study900/icc_top.sdc"]

# scan ports: static in functional use, the tester's 40% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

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

# The stitching drives each bank's scan_in pins from the top's chains. A bank
# reads them only while its scan_en is high, so they are held like scan_en.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, through every bank's scan_in pins"

# byte offset of the counter request, which the specification leaves unread
[[allow]]
what = "unread_input"
names = ["cnt_req_data[0]", "cnt_req_data[1]", "cnt_req_data[2]", "cnt_req_data[3]", "cnt_req_data[4]", "cnt_req_data[5]"]
reason = "cnt_req_data[5:0] is the byte offset inside the 64-byte line; a counter covers the whole line, so the design does not read it"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q"]
to = ["u_reg_port.u_request_sync.stage1"]
reason = "the register request is registered in the reg_clk domain and enters the core through the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_core_q"]
to = ["u_reg_port.u_ack_sync.stage1"]
reason = "the core's acknowledge returns to the reg_clk domain through the two-flop synchronizer u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address_q"]
reason = "the address is registered with the request and held until the acknowledge returns; the core takes it only on an access, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_q", "u_reg_port.wdata_q"]
reason = "the write flag and data are registered with the request and held until the acknowledge returns; the core takes them only on an access, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_core_q"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is captured in the core before the acknowledge is raised and stays still until the next access; reg_rdata loads it on the rising edge of the synchronized acknowledge"

# resets, asserted at once and released through a synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "rst_n is released through the core reset synchronizer u_core_reset"

# The reset scheme follows a chain only through flip-flops, and a bank is a
# hardened block here, so its own sign-off proves the chain behind its pin.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_bank*.rst_n"]
modes = ["func"]
reason = "each bank takes rst_n raw into its own two-stage reset synchronizer u_reset_sync, whose reset crossing the bank's sign-off verifies"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2", "u_crossing_reset.stage1", "u_crossing_reset.stage2"]
modes = ["func"]
reason = "reg_rst_n is released through u_reg_reset in the reg_clk domain and through u_crossing_reset for the core side of the register crossing"

# end of the register domain's scan chain
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out[16]"]
reason = "scan_out[16] ends the register domain's scan chain and is read only while the chains shift; in functional use the tester does not sample it"

# The integrity stop's own faults, each planted in the patched sources
[[fault]]
name = "stop_never_set"
build = "patch --batch build/r12/src/rtl/top/icc_reg_file.sv eco/faults11/stop_never_set.patch"
fails = "bench"

[[fault]]
name = "port_response_unmasked"
build = "patch --batch build/r12/src/rtl/top/icc_rsp_return.sv eco/faults11/port_response_unmasked.patch"
fails = "bench"

# The stray-fill status's own faults, each planted in the patched sources
[[fault]]
name = "stray_never_set"
build = "patch --batch build/r12/src/rtl/top/icc_reg_file.sv eco/faults12/stray_never_set.patch"
fails = "bench"

[[fault]]
name = "stray_never_cleared"
build = "patch --batch build/r12/src/rtl/top/icc_reg_file.sv eco/faults12/stray_never_cleared.patch"
fails = "bench"
