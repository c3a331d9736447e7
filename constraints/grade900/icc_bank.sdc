# Cache bank constraints, 900 MHz grade

# Mode, which sign-off sets as SIGNOFF_MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set clk_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off in functional use and on while the chains shift.
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_value [get_ports scan_en]
set_case_analysis $scan_value [get_ports test_mode]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their own delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]

# Drive and load at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The channel and the top's registers take 70% of the period, the bank the rest.
set channel [expr {0.7 * $clk_period}]

# REQ bus
set req_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max $channel $req_inputs
set_input_delay {*}$outside -min 0 $req_inputs
set_output_delay {*}$outside -max $channel [get_ports cnt_credit]
set_output_delay {*}$outside -min 0 [get_ports cnt_credit]

# FILL bus
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max $channel $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# RSP bus
set_input_delay {*}$outside -max $channel [get_ports rsp_grant]
set_input_delay {*}$outside -min 0 [get_ports rsp_grant]
set rsp_outputs [get_ports {rsp_request rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max $channel $rsp_outputs
set_output_delay {*}$outside -min 0 $rsp_outputs

# NODE bus
set node_outputs [get_ports {node_valid node_data[*]}]
set_output_delay {*}$outside -max $channel $node_outputs
set_output_delay {*}$outside -min 0 $node_outputs

# Status
set_output_delay {*}$outside -max $channel [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]

# Scan chains
set_input_delay {*}$outside -max $channel [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $channel [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# The reset is asserted asynchronously and released through the bank's own
# synchronizer, so only the wire to that synchronizer is bounded and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
