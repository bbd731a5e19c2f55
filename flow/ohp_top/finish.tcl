# ohp_top fill, final database, DEF and netlist, and the extracted timing

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl
source $flow_dir/ohp_top/timing.tcl

open_stage 11_eco $place_corner

fill_and_check 12_final {VDD VDD_SW VSS}

# Metal fill
# The router fills Metal1 to TopMetal2 with the sizes and spacings of the
# rules file. The partitions' abstracts block every layer but TopMetal2, so
# only that layer is filled over them. Activ, which the database does not
# hold, is filled in the GDS.
density_fill -rules $flow_dir/ohp_top/metal_fill.json

# Spare cells as the placed stage left them
stop_on [spare_faults $run_dir/spares.tsv] "spare cells"
report_spares 12_final

# Results are written ahead of the extraction, which drops the router's
# patches from the database.
save_result 12_final final

extract_as_signoff $run_dir/12_final
# Each mode is timed in a session of its own (flow/report_mode.tcl for the
# others). The sign-off's helper takes a mode's port references from the
# registers' clock arrivals in every scene of the session, and at the top
# it gave the BIST mode a register that this mode gates off, whose missing
# latency read the port paths 2.7 ns short.
report_signoff_timing 12_final $run_dir/12_final [lindex $signoff_modes 0]
