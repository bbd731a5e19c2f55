# ohp_top buffering, legal placement and the placed timing

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

open_stage 7_stitch
read_constraints $::env(SDC)
check_constraints 8_placed

# Spare cells
# Clusters on the APS controller, the register file and each BER monitor,
# and the rest spread over the top's own rows
add_spares {
    aps u_aps.
    regs u_regs.
    ber0 g_ber[0].
    ber1 g_ber[1].
    ber2 g_ber[2].
    ber3 g_ber[3].
}

buffer_and_legalize 8_placed {VDD VDD_SW VSS}
lock_spares $run_dir/spares.tsv
report_spares 8_placed
save_result 8_placed placed
