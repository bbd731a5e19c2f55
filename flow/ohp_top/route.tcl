# ohp_top detailed route

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl
source $flow_dir/ohp_top/timing.tcl

open_clocked_stage 10_global_route
route_details $run_dir/10_global_route.guide 11_route
save_stage 11_route
