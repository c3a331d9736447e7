# Counter cache top power grid, 900 MHz grade

source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the top's own cells, and M7 over the whole die as
# the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts to the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Join the banks' M6 straps from the M7 straps above them
# The halo ends the channel's M5 straps short of the bank edges. Ending on
# the edges, they left 145 spacing markers beside the north row's pins.
define_pdn_grid -name banks -macro -cells icc_bank -voltage_domains CORE -halo $bank_halo
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
