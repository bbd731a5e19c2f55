# Timing of one mode on a level's final wires, in a session of its own

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/$::env(LEVEL)/timing.tcl

set mode $::env(MODE)
open_stage 12_final $place_corner
report_signoff_timing 12_final_$mode $run_dir/12_final $mode
