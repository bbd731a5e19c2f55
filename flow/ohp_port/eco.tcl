# ohp_port timing ECO on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/ohp_port/timing.tcl
source $flow_dir/eco.tcl

# Margins over the flow's own extraction, its capacitance scaled by corner
set eco_setup_margin 0.05
set eco_hold_margin 0.03

set step $::env(ECO_STEP)
if {$step eq "repair" && [eco_verdict] eq "clean"} {
    puts "ECO: nothing to repair"
} else {
    open_stage 11_route $repair_corners
    set ::clock_tree_built 1
    read_flow_constraints
    if {$step eq "judge"} {
        judge_timing_eco 11_route 11_eco
    } else {
        run_timing_eco 11_eco
    }
}
