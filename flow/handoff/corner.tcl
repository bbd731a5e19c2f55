# ohp_top parasitics and timing model of one corner

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_kit $corner $macro_masters
read_db $::env(TOP_DB)
set_routing_layers -signal [join $signal_layers -]
set ::clock_tree_built 1

# Constraints
# As for the partition's views: no driving cell, which the model would
# count into every arc, and scan_en and mbist_en free of their functional
# case analysis, so that the model keeps the checks of shift and BIST.
read_constraints $::env(SDC) {set_driving_cell}
unset_case_analysis [get_ports {scan_en mbist_en}]
set_propagated_clock [all_clocks]

# Parasitics
# The extraction rules hold one model, so each corner scales capacitance
# by the spread that sign-off applies to them: 12% up at the slow corner
# and 12% down at the fast one. The scale goes into the SPEF's unit line.
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}
extract_parasitics
write_spef $run_dir/${top_module}_$corner.nominal.spef
set channel [open $run_dir/${top_module}_$corner.nominal.spef]
set text [read $channel]
close $channel
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale($corner) PF" text] != 1} {
    error "no capacitance unit line of 1 PF in the extracted SPEF"
}
set channel [open $view_dir/${top_module}_$corner.spef w]
puts -nonewline $channel $text
close $channel
file delete $run_dir/${top_module}_$corner.nominal.spef
read_spef $view_dir/${top_module}_$corner.spef

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    $view_dir/${top_module}_$corner.lib
