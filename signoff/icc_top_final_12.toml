# Final revision of the top, release 1.2, with the stray-fill status

include = "signoff/icc_top.limits.toml"
design = "designs/icc_top_final_12.json"

# The stray-fill status is made in the metal layers alone on the revision's
# signed-off 1.1 routed top, from the spare cells placed in 1.1, so the final
# netlist is compared with the 1.2 synthesized netlist.
[files]
synth = "build/r12f/icc_top/icc_top.v"
def = "build/r12f/icc_top/final.def"
gds = "build/r12f/icc_top/final.gds"

# No cell is added, removed, resized or moved, and the masks from M5 up keep
# every shape. The except names are checked against the ECO stage's record
# by scripts/check_except.py.
[frozen]
start = "build/r11f/icc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = [
  # spare flops that become the fill transfer's register and STRAY_FILL,
  # whose clock pins leave the group's tie-low cell for a clock leaf net
  "spare_05_dffhqn_0", "spare_07_dffhqn_0",
]
reason = "release 1.2 connects spare cells placed in release 1.1 and reroutes the changed nets on M1 to M4; the two spare flops that it uses join the clock tree as new sinks"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "icc_bank"
lef = "build/r11/icc_bank/icc_bank.lef"
gds = "build/r11/icc_bank/final.gds"
lib = { slow = "build/r11/icc_bank/icc_bank_slow.lib", typical = "build/r11/icc_bank/icc_bank_typical.lib", fast = "build/r11/icc_bank/icc_bank_fast.lib" }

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

# end of the register domain's scan chain
# It comes first, because in the final's netlist the chain ends on the write
# data register, which the qualified entry below would otherwise take.
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out[16]"]
reason = "scan_out[16] ends the register domain's scan chain and is read only while the chains shift; in functional use the tester does not sample it"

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

# The integrity stop's own faults, each planted in the patched sources
[[fault]]
name = "stop_never_set"
build = "patch --batch build/r12f/src/rtl/top/icc_reg_file.sv eco/faults11/stop_never_set.patch"
fails = "bench"

[[fault]]
name = "port_response_unmasked"
build = "patch --batch build/r12f/src/rtl/top/icc_rsp_return.sv eco/faults11/final/port_response_unmasked.patch"
fails = "bench"

# The stray-fill status's own faults, each planted in the patched sources
[[fault]]
name = "stray_never_set"
build = "patch --batch build/r12f/src/rtl/top/icc_reg_file.sv eco/faults12/stray_never_set.patch"
fails = "bench"

[[fault]]
name = "stray_never_cleared"
build = "patch --batch build/r12f/src/rtl/top/icc_reg_file.sv eco/faults12/stray_never_cleared.patch"
fails = "bench"
