# Counter cache top ECO on the routed layout
#
# The channel's mouth, where the banks' buses meet the west region, has more
# nets than tracks in the final revision, so the router leads some nets round
# over the banks on M7 and back along the die's southern edge, and the repair
# after routing buffers them along that way. One such chain carries
# cnt_rsp_data[79] from its register in the channel 140 um south over
# u_bank0 and back: 300 um of wire for 29 um of distance. The top alone met
# it by 32 ps, flat timing with the banks missed it by 0.1 ps, because the
# clock's common part is shorter to a bank's register and the flat clock
# reaches the launching register later.
#
# Taking those buffers out and routing the nets anew, late nets first, left
# 771 violations where the mouth has more nets than tracks (run record
# "Final revision: ECO stage for flat timing"), so the detour stays. This stage instead repairs the
# routed database again to a setup margin that holds the flat difference
# twice over, so that each late chain is sized for the way it takes. The
# rest of the layout stays as it is.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]

# Setup margin of this repair, in ps
if {![info exists ::env(TOP_ECO_SETUP_MARGIN)] || $::env(TOP_ECO_SETUP_MARGIN) eq ""} {
  error "eco: TOP_ECO_SETUP_MARGIN is not set"
}
set route_setup_margin $::env(TOP_ECO_SETUP_MARGIN)
puts "eco: repair to a setup margin of $route_setup_margin ps"

# Repair on the extracted routes, fill the rows again
remove_fillers
run_hook route_repair
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# Count what is left
run_hook route_check
run_hook extraction
report_stage eco
report_limits eco
save_stage eco
