# Corner wires of one level's final database for the own checks, extracted
# as the timing ECO judges them

source [file join [file dirname [info script]] .. .. flow common.tcl]
source $flow_dir/extract.tcl

set top_module $::env(LEVEL)
read_db $::env(ODB)
source $platform_dir/setRC.tcl
extract_by_corner $::env(OUT_DIR) $::env(CORNERS)
