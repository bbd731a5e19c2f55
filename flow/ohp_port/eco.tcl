# ohp_port timing ECO on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/ohp_port/timing.tcl
source $flow_dir/eco.tcl

# Margins
# The ECO repairs where the sign-off could read under +0.30 ns of setup or
# +0.05 ns of hold. Over the worst 100 endpoints of each mode this
# extraction read at most 5 ps better than the sign-off on setup and 5 ps
# on hold at the fast corner on the release layouts, and up to 124 ps worse
# on setup. The partition's ECO demonstration read setup up to 12 ps better,
# so setup gets 20 ps over its bar and hold 10 ps.
set eco_setup_margin 0.32
set eco_hold_margin 0.06

run_eco_step 11_route 11_eco
