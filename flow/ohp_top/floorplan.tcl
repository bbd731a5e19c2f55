# ohp_top floorplan: die from the partition's abstract

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

read_kit $place_corner $macro_masters
read_verilog $::env(NETLIST)
link_design $top_module
keep_isolation_cells
read_constraints $::env(SDC)
check_constraints 1_floorplan

set master [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set count [llength $partitions]

set die_width [expr {$west_strip + $count * $partition_width + ($count - 1) * $channel + $east_margin}]
set die_height [expr {$south_margin + $partition_height + $band_height + $north_margin}]

# Rows over the whole die but a thin margin, on the cell grid
set margin_x [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set die_width [expr {ceil($die_width / $site_width - 1e-9) * $site_width}]
set die_height [expr {$margin_y * 2 + ceil(($die_height - 2 * $margin_y) / $row_height - 1e-9) * $row_height}]

puts [format "Top: partition %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
          $partition_width $partition_height $die_width $die_height \
          [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_signal_tracks
set_routing_layers -signal [join $signal_layers -]

save_stage 1_floorplan
