# Counter cache top constraints, 900 MHz grade

# Mode, which sign-off sets as SIGNOFF_MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core and register clocks
set clk_period [expr {$mode eq "shift" ? 10000 : 1111}]
set reg_clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Hold scan off in functional use and on while the chains shift.
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_value [get_ports scan_en]
set_case_analysis $scan_value [get_ports test_mode]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drive and load at the block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Counter request and response
set cnt_inputs [get_ports {cnt_req_valid cnt_req_data[*] cnt_rsp_ready}]
set cnt_outputs [get_ports {cnt_req_ready cnt_rsp_valid cnt_rsp_data[*]}]
set_input_delay {*}$outside -max 500 $cnt_inputs
set_input_delay {*}$outside -min 0 $cnt_inputs
set_output_delay {*}$outside -max 500 $cnt_outputs
set_output_delay {*}$outside -min 0 $cnt_outputs

# Node fetch and fill
set dram_inputs [get_ports {dram_req_ready dram_fill_valid dram_fill_data[*]}]
set dram_outputs [get_ports {dram_req_valid dram_req_data[*] dram_fill_ready}]
set_input_delay {*}$outside -max 625 $dram_inputs
set_input_delay {*}$outside -min 0 $dram_inputs
set_output_delay {*}$outside -max 625 $dram_outputs
set_output_delay {*}$outside -min 0 $dram_outputs

# MAC link
set mac_inputs [get_ports {mac_req_ready mac_rsp_valid mac_rsp_data[*]}]
set mac_outputs [get_ports {mac_req_valid mac_req_data[*] mac_rsp_ready}]
set_input_delay {*}$outside -max 560 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 560 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# Re-encryption request
set_input_delay {*}$outside -max 680 [get_ports reenc_req_ready]
set_input_delay {*}$outside -min 0 [get_ports reenc_req_ready]
set reenc_outputs [get_ports {reenc_req_valid reenc_req_data[*]}]
set_output_delay {*}$outside -max 680 $reenc_outputs
set_output_delay {*}$outside -min 0 $reenc_outputs

# Scan chains
# The tester's share is 40% of the period in either mode. Chains 0 to 15 shift
# on clk, and chain 16 runs through the register domain on reg_clk.
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

set register_scan_budget [expr {0.4 * $reg_clk_period}]
set_input_delay {*}$register_side -max $register_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_side -max $register_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[16]}]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 5000 $reg_inputs
set_input_delay {*}$register_side -min 0 $reg_inputs
set_output_delay {*}$register_side -max 5000 $reg_outputs
set_output_delay {*}$register_side -min 0 $reg_outputs

# Register crossing
# The request, the arming and the acknowledge cross through two-flop
# synchronizers while the address, data and read data stay still, so the paths
# from these registers into the other clock are bounded to one core period
# without latency and their hold check is dropped.
set to_core [get_cells {u_reg_port.pending_q* u_reg_port.armed_q* u_reg_port.write_q* u_reg_port.address_q* u_reg_port.wdata_q*}]
set to_register_side [get_cells {u_reg_port.ack_core_q* u_reg_port.rdata_core_q*}]
set_max_delay $clk_period -ignore_clock_latency -from $to_core -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from $to_register_side -to [get_clocks reg_clk]
set_false_path -hold -from $to_core -to [get_clocks clk]
set_false_path -hold -from $to_register_side -to [get_clocks reg_clk]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer
# in each domain, so only their wires are bounded and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Each bank takes the core reset into its own synchronizer, so the wire to
# every bank's reset pin is bounded the same way.
set_max_delay $clk_period -ignore_clock_latency -to [get_pins {u_bank*/rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
