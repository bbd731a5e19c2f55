# ohp_port fill, final database, DEF and netlist, and the extracted timing

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/ohp_port/timing.tcl

open_stage 11_eco $repair_corners
set ::clock_tree_built 1
read_flow_constraints

# Fill
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b)
# in the DRC deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
drt::check_drc -output_file $run_dir/reports/12_final.drc.rpt
stop_on [check_macros] "macro placement"
stop_on [check_supplies {VDD VSS}] "supply connections"
stop_on [check_port_buffers] "port buffers"

# Results are written ahead of the extraction, which drops the router's
# patches from the database.
save_stage 12_final
write_verilog $run_dir/final.v
file copy -force $run_dir/12_final.def $run_dir/final.def

extract_parasitics
write_spef $run_dir/12_final.spef
read_spef $run_dir/12_final.spef
report_stage_timing 12_final
report_worst_paths 12_final 20
