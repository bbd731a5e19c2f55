# ohp_port pins: receive words south, everything else north between the SRAMs

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl

open_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Puts a list of ports along the south or north edge from x onwards and
# returns the next free x. Pins sit on the cell grid's vertical tracks.
proc place_row {names edge x} {
    global pin_layer_vertical pin_pitch die_height site_width
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_vertical \
            -location [list [snap $x $site_width] $y] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
    return $x
}

proc row_width {names} {
    return [expr {[llength $names] * $::pin_pitch}]
}

# South: the receive word, centred under the framer
set receive [port_names {rx_valid rx_data*}]
place_row $receive south [expr {($die_width - [row_width $receive]) / 2}]

# North, west to east: chain 0's ends, register bus, clock and test,
# descrambled words in the middle above the pipeline, status for the APS,
# the counter and event streams, then chain 1's ends
set groups [list \
    [port_names {scan_in[0] scan_out[0]}] \
    [port_names {cfg_*}] \
    [port_names {clk_core rst_n test_mode scan_en mbist_*}] \
    [port_names {dsc_*}] \
    [port_names {st_*}] \
    [port_names {pm_* ev_*}] \
    [port_names {scan_in[1] scan_out[1]}]]

set width [expr {($pin_group_gap * ([llength $groups] - 1))}]
foreach group $groups {
    set width [expr {$width + [row_width $group]}]
}

# Room between the halos of the two SRAMs
set left 0.0
set right $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[microns [$box xMin]] < $die_width / 2} {
            set left [expr {max($left, [microns [$box xMax]] + $halo_side)}]
        } else {
            set right [expr {min($right, [microns [$box xMin]] - $halo_side)}]
        }
    }
}
if {$width > $right - $left} {
    error [format "north pins need %.1f um, %.1f um lie between the SRAMs" $width [expr {$right - $left}]]
}

set x [expr {($left + $right - $width) / 2}]
foreach group $groups {
    set x [expr {[place_row $group north $x] + $pin_group_gap}]
}

# Every port is placed
stop_on [unplaced_pins] "unplaced pins"

save_stage 3_pins
