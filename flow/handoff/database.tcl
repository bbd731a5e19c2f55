# Figures of a routed database, for its check against the DEF

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/$::env(LEVEL)/setup.tcl

read_kit $place_corner $macro_masters
read_db $::env(DB)
set block [ord::get_db_block]

set nets 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr nets
    }
}
set channel [open $::env(SUMMARY) w]
puts $channel "design [$block getName]"
puts $channel "instances [llength [$block getInsts]]"
puts $channel "nets $nets"
puts $channel "pins [llength [$block getBTerms]]"
close $channel
