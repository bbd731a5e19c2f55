# ohp_port global route on Metal1 to Metal5, timing and antenna repair on the routes

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/ohp_port/timing.tcl

open_clocked_stage 9_cts

# Layer capacity
# The cells' pins crowd Metal2 and Metal3. Taking capacity off there sends
# long wires up to Metal4 and Metal5 early, which eases the detailed route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

route_globally 10_global_route
save_stage 10_global_route
