# Spare cells of a final database against the placed stage's record

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/spares.tcl

open_stage 12_final
stop_on [spare_faults $run_dir/spares.tsv] "spare cells"
report_spares "12_final of $top_module"
