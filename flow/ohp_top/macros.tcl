# ohp_top macros: the four partitions along the south edge, two SRAMs in the band

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc on_grid_x {x} {
    global core_left site_width
    return [expr {$core_left + [snap [expr {$x - $core_left}] $site_width]}]
}

proc on_grid_y {y} {
    global core_bottom row_height
    return [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
}

# Partitions, west to east, rx pins south and dsc pins north (R0)
set master [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set index 0
foreach name $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        error "no partition $name"
    }
    set x [on_grid_x [expr {$west_strip + $index * ($partition_width + $channel)}]]
    place_macro -macro_name $name -location [list $x [on_grid_y $south_margin]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}

# Channels as placed
set gaps {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [[$block findInst [lindex $partitions [expr {$index - 1}]]] getBBox]
    set east [[$block findInst [lindex $partitions $index]] getBBox]
    lappend gaps [expr {[microns [$east xMin]] - [microns [$west xMax]]}]
}
puts [format "Top: channels %s um" [join [lmap gap $gaps {format %.2f $gap}] ", "]]
if {[tcl::mathfunc::max {*}$gaps] > 30.0} {
    error "a channel is wider than 30 um"
}

# SRAMs over the chosen channels, against the north margin
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != [llength $sram_channels]} {
    error "[llength $srams] top SRAMs for [llength $sram_channels] places"
}
foreach inst $srams channel_index $sram_channels {
    set west [[$block findInst [lindex $partitions $channel_index]] getBBox]
    set east [[$block findInst [lindex $partitions [expr {$channel_index + 1}]]] getBBox]
    set middle [expr {([microns [$west xMax]] + [microns [$east xMin]]) / 2}]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set y [on_grid_y [expr {$core_top - $north_margin - $height}]]
    place_macro -macro_name [$inst getName] -location [list [on_grid_x [expr {$middle - $width / 2}]] $y] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "Top: %s at (%.2f, %.2f) over channel %d" [$inst getName] \
              [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] $channel_index]
}

# Keep-outs: the partitions' halo is over half a channel, so channels hold
# no rows, only the TopMetal1 pairs and wires. SRAMs keep a wider halo on
# their pin side, and their keep-out runs on to the core's top edge. Cells
# in the north margin over an SRAM are reached only around it, since it
# blocks Metal1 to Metal4: a clock leaf whose driver sat below an SRAM and
# two of whose gates sat above it read 171 ps on the timing ECO's wires.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach inst $srams {
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {[microns [$box xMin]] - $sram_halo}] [expr {[microns [$box yMin]] - $sram_pin_halo}] \
        [expr {[microns [$box xMax]] + $sram_halo}] $core_top]
}

stop_on [check_macros] "macro placement"
save_stage 2_macros
