# ohp_top timing ECO on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl
source $flow_dir/ohp_top/timing.tcl
source $flow_dir/eco.tcl

# Margins over the flow's own extraction, its capacitance scaled by corner.
# That extraction read the top's setup 0.075 ns and its hold 0.018 ns better
# than the sign-off did, so setup gets a wider margin than the partition's.
set eco_setup_margin 0.1
set eco_hold_margin 0.03

run_eco_step 11_route 11_eco
