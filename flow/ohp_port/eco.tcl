# ohp_port timing ECO on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/ohp_port/timing.tcl
source $flow_dir/eco.tcl

# Margins over the flow's own extraction, its capacitance scaled by corner
set eco_setup_margin 0.05
set eco_hold_margin 0.03

run_eco_step 11_route 11_eco
