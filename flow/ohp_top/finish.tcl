# ohp_top fill, final database, DEF and netlist, and the extracted timing

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl
source $flow_dir/ohp_top/timing.tcl

open_clocked_stage 11_eco

fill_and_check 12_final {VDD VDD_SW VSS}

# Results are written ahead of the extraction, which drops the router's
# patches from the database.
save_result 12_final final
report_extracted_timing 12_final
