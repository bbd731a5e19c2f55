# Extraction of a final database with the flow's rules, as the layout
# flow runs it, for corner scaling afterwards

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

read_db $::env(ODB)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
