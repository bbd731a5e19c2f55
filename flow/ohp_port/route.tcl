# ohp_port detailed route

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/ohp_port/timing.tcl

open_clocked_stage 10_global_route
route_details $run_dir/10_global_route.guide 11_route
save_stage 11_route
