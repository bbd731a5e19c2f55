# ohp_port buffering, legal placement and the placed timing

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/spares.tcl

open_stage 7_stitch
read_constraints $::env(SDC)
check_constraints 8_placed

# Spare cells
# Clusters on the pointer lanes, the overhead bytes, the events and the
# port registers, where ECOs are likeliest, and the rest spread over the
# core
add_spares {
    lane0 u_pointer.g_lane[0].
    lane1 u_pointer.g_lane[1].
    lane2 u_pointer.g_lane[2].
    lane3 u_pointer.g_lane[3].
    overhead u_rx_path.u_overhead.
    events u_events.
    regs u_regs.
}

buffer_and_legalize 8_placed {VDD VSS}
lock_spares $run_dir/spares.tsv
report_spares 8_placed
save_result 8_placed placed
