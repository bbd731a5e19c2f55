# ohp_top floorplan

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

read_kit $place_corner $macro_masters
read_verilog $::env(NETLIST)
link_design $top_module
keep_isolation_cells
read_constraints $::env(SDC)
check_constraints 1_floorplan

# Outline
# The outline is fixed at release 1.0's, and the partitions' pins, the
# channels and the supply taps are placed from it. A partition of another
# size would move them, so it stops the run.
set die_width 4521.60
set die_height 1425.06
set master [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
if {abs($partition_width - 1072.80) > 1e-6 || abs($partition_height - 1073.52) > 1e-6} {
    error [format "partition abstract is %.2f x %.2f um, the floorplan takes 1072.80 x 1073.52 um" \
               $partition_width $partition_height]
}
set margin_x [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
puts [format "Top: partition %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
          $partition_width $partition_height $die_width $die_height \
          [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_signal_tracks
set_routing_layers -signal [join $signal_layers -]

save_stage 1_floorplan
