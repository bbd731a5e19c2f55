# ohp_top abstract

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

read_kit $place_corner $macro_masters
read_db $::env(TOP_DB)

# As for the partition, every layer in use is closed over the whole die,
# so a parent routes across the top on no layer that it uses.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
