# ohp_port buffering, legal placement and the placed timing

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl

open_stage 7_stitch
read_constraints $::env(SDC)
check_constraints 8_placed

buffer_and_legalize 8_placed {VDD VSS}
save_result 8_placed placed
