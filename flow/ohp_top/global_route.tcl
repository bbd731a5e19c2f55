# ohp_top global route on Metal1 to Metal5, timing and antenna repair on the routes

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl
source $flow_dir/ohp_top/timing.tcl

open_clocked_stage 9_cts

# Layer capacity
# Signals reach the partitions' pins on their edges and never cross them,
# because each abstract closes Metal1 to Metal5 over its whole area, so the
# band and the margins carry everything. The partition's reductions (0.65
# on Metal2, 0.5 on Metal3) left over 3,000 gcell edges above the reduced
# capacity in the band around the west SRAM, and these lighter ones fewer
# than 100.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The routed abstract gives the partitions' pins their gate and diffusion
# areas, so nets into the partitions are judged for antennas like any
# other.
route_globally 10_global_route
save_stage 10_global_route
