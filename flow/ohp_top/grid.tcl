# ohp_top power grid: TopMetal1 and TopMetal2, VDD and the switched VDD_SW

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

open_stage 4_scan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {net use} {VDD POWER VDD_SW POWER VSS GROUND} {
    if {[$block findNet $net] eq "NULL"} {
        set created [odb::dbNet_create $block $net]
        $created setSpecial
        $created setSigType $use
    }
}

# Supplies
add_supply_connections $switched_partitions
global_connect
foreach name $switched_partitions {
    set net [[[$block findInst $name] findITerm VDD] getNet]
    if {[$net getName] ne "VDD_SW"} {
        error "$name is on [$net getName], not VDD_SW"
    }
}

# Outlines
set boxes {}
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    dict set boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [dict get $boxes [lindex $partitions 0]] first_left partition_bottom first_right partition_top
set partition_pitch [expr {[lindex [dict get $boxes [lindex $partitions 1]] 0] - $first_left}]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]

# The switched domain runs from the middle of the channel west of port 2
# to the east end of port 3.
set switched_left [expr {[lindex [dict get $boxes [lindex $switched_partitions 0]] 0] - $channel / 2}]
set switched_right [lindex [dict get $boxes [lindex $switched_partitions end]] 2]

# Rails and TopMetal1 by the grid generator
# TopMetal1 runs only where the partitions are not: in the band, the west
# strip, the east margin, the channels and the south margin. A 10 um VDD
# strap runs the full height of each channel at the partition pitch, so
# that the always-on rows of the south margin are fed from the band every
# partition pitch and not only from the die's west and east edges (design
# review DR-13). A VDD and VSS pair does not fit: the generator dropped
# a pair of 5 um straps that came 2.6 um from the partitions. The other
# straps come in pairs, ten to a partition pitch; over the partitions
# their abstracts cut them.
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
set second_left [lindex [dict get $boxes [lindex $partitions 1]] 0]
set channel_offset [expr {($first_right + $second_left - $channel_strap_width) / 2}]
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap_width \
    -pitch $partition_pitch -offset $channel_offset -extend_to_boundary -nets {VDD}

# The band's pairs sit half a step from the channels, shifted west by the
# core margin so that one VDD strap falls inside the east margin, where it
# joins the TopMetal2 straps east of ports 2 and 3 to the band.
set band_pitch [format %.2f [expr {$partition_pitch / 10}]]
set band_offset [expr {($first_right + $second_left - $tm1_strap_width - $tm2_spacing + $band_pitch) / 2 - $core_left}]
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_strap_width -spacing $tm2_spacing \
    -pitch $band_pitch -offset [format %.2f [expr {fmod($band_offset, $band_pitch)}]] -nets {VDD VSS}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Top SRAMs: Metal5 straps across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# TopMetal2 and the taps are drawn here, because the generator gives one
# net to a strap from end to end, and over ports 2 and 3 the power strap
# must be VDD_SW.
proc draw {net x0 y0 x1 y1} {
    set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal2] \
        [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
    lappend ::top_metal2 [list $net $x0 $y0 $x1 $y1]
}
set top_metal2 {}

# Horizontal pairs, power below ground, over the partitions and the band.
# Wide straps keep 5 um apart where they run side by side, and the power
# strap breaks with a 10 um gap at each end of the switched domain.
set gap [expr {2 * $tm2_spacing}]
set first [expr {$partition_bottom + $tap_depth + $tm2_spacing}]
set last [expr {$die_height - $north_margin - $tm2_spacing - 2 * $tm2_strap_width - $tm2_spacing}]
for {set y $first} {$y <= $last} {set y [expr {$y + $tm2_strap_pitch}]} {
    set ground_y [expr {$y + $tm2_strap_width + $tm2_spacing}]
    draw VSS 0.0 $ground_y $die_width [expr {$ground_y + $tm2_strap_width}]
    if {$y + $tm2_strap_width > $partition_top} {
        draw VDD 0.0 $y $die_width [expr {$y + $tm2_strap_width}]
    } else {
        draw VDD 0.0 $y [expr {$switched_left - $gap / 2}] [expr {$y + $tm2_strap_width}]
        draw VDD_SW [expr {$switched_left + $gap / 2}] $y [expr {$switched_right + $tm2_spacing}] [expr {$y + $tm2_strap_width}]
        draw VDD [expr {$switched_right + $tm2_spacing + $gap}] $y $die_width [expr {$y + $tm2_strap_width}]
    }
}

# TopMetal1 shapes by net: the grid's straps and the partitions' pins
set top_metal1 {}
foreach net {VDD VDD_SW VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend top_metal1 [list $net [microns [$box xMin]] [microns [$box yMin]] \
                                        [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
}
foreach name $partitions {
    foreach pin {VDD VSS} {
        set iterm [[$block findInst $name] findITerm $pin]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "TopMetal1"} {
                lappend top_metal1 [list [[$iterm getNet] getName] [microns [$rect xMin]] [microns [$rect yMin]] \
                                        [microns [$rect xMax]] [microns [$rect yMax]]]
            }
        }
    }
}

# Taps
# Each is a TopMetal2 stub from the die edge onto a TopMetal1 shape of its
# own net, with a ground tap on the nearest ground shape beside it. South
# stubs land on the partitions' own pins over their bottom rows, north
# stubs on the band's straps in the north margin.
proc nearest {net x y0 y1 {away_from {}}} {
    set best {}
    foreach shape $::top_metal1 {
        lassign $shape shape_net x0 low x1 high
        set middle [expr {($x0 + $x1) / 2}]
        if {$shape_net ne $net || $low > $y0 || $high < $y1} {
            continue
        }
        if {$away_from ne {} && abs($middle - $away_from) < $::tap_width + $::tm2_spacing} {
            continue
        }
        if {$best eq {} || abs($middle - $x) < abs($best - $x)} {
            set best $middle
        }
    }
    if {$best eq {}} {
        error "no $net TopMetal1 near x $x"
    }
    return $best
}

# A south power stub also runs on up into the first power strap, so that
# VDD_SW hangs together in the top's own metal and not only through the
# partitions' pins.
set taps {}
set reach [expr {$partition_bottom + $tap_depth}]
foreach {name count} $south_taps {
    lassign [dict get $boxes $name] left - right
    set power [expr {$name in $switched_partitions ? "VDD_SW" : "VDD"}]
    for {set index 0} {$index < $count} {incr index} {
        set x [nearest $power [expr {$left + ($index + 0.5) * ($right - $left) / $count}] $partition_bottom $reach]
        lappend taps [list $power $x 0.0 [expr {$first + $tm2_strap_width}]]
        lappend taps [list VSS [nearest VSS $x $partition_bottom $reach $x] 0.0 $reach]
    }
}
set reach [expr {$die_height - $north_margin + $tm2_spacing}]
set landing [expr {$reach + $tap_width}]
for {set index 0} {$index < $north_taps} {incr index} {
    set x [nearest VDD [expr {($index + 0.5) * $die_width / $north_taps}] $reach $landing]
    lappend taps [list VDD $x $reach $die_height]
    lappend taps [list VSS [nearest VSS $x $reach $landing $x] $reach $die_height]
}

foreach net {VDD VDD_SW VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [[$block findNet $net] getSigType]
    $bterm setIoType INOUT
}
set layer [$tech findLayer TopMetal2]
foreach tap $taps {
    lassign $tap net x y0 y1
    set x0 [expr {$x - $tap_width / 2}]
    set x1 [expr {$x + $tap_width / 2}]
    draw $net $x0 $y0 $x1 $y1
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    set edge [expr {$y0 == 0.0 ? $y0 : $y1 - $tm2_strap_width}]
    odb::dbBox_create $pin $layer [dbu $x0] [dbu $edge] [dbu $x1] [dbu [expr {$edge + $tm2_strap_width}]]
    $pin setPlacementStatus FIRM
    puts [format "Top: %s tap at x %.2f, %s edge" $net $x [expr {$y0 == 0.0 ? "south" : "north"}]]
}

# Vias where TopMetal2 crosses TopMetal1 of its own net
set via [$tech findVia TopVia2EWNS]
set via_pitch 2.0
set via_half 0.95
set vias 0
foreach upper $top_metal2 {
    lassign $upper net ux0 uy0 ux1 uy1
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach lower $top_metal1 {
        lassign $lower lower_net lx0 ly0 lx1 ly1
        if {$lower_net ne $net} {
            continue
        }
        set x0 [expr {max($ux0, $lx0) + $via_half}]
        set x1 [expr {min($ux1, $lx1) - $via_half}]
        set y0 [expr {max($uy0, $ly0) + $via_half}]
        set y1 [expr {min($uy1, $ly1) - $via_half}]
        if {$x1 < $x0 || $y1 < $y0} {
            continue
        }
        set columns [expr {int(($x1 - $x0) / $via_pitch) + 1}]
        set rows [expr {int(($y1 - $y0) / $via_pitch) + 1}]
        set start_x [expr {($x0 + $x1 - ($columns - 1) * $via_pitch) / 2}]
        set start_y [expr {($y0 + $y1 - ($rows - 1) * $via_pitch) / 2}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                odb::dbSBox_create $wire $via [dbu [expr {$start_x + $column * $via_pitch}]] \
                    [dbu [expr {$start_y + $row * $via_pitch}]] STRIPE
                incr vias
            }
        }
    }
}
puts "Grid: [llength $top_metal2] TopMetal2 shapes, $vias TopMetal2 vias, [llength $taps] taps"

# Wide TopMetal2 of different nets side by side over 50 um keep 5 um apart
set close {}
foreach a $top_metal2 {
    foreach b $top_metal2 {
        lassign $a net_a ax0 ay0 ax1 ay1
        lassign $b net_b bx0 by0 bx1 by1
        if {$net_a eq $net_b || [string compare $a $b] >= 0} {
            continue
        }
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set apart [expr {max(max($ax0, $bx0) - min($ax1, $bx1), max($ay0, $by0) - min($ay1, $by1))}]
        if {$apart < 0} {
            lappend close "$net_a and $net_b overlap at ($ax0, $ay0)"
        } elseif {$apart < $tm2_spacing - 1e-6 && max($run_x, $run_y) > 50.0} {
            lappend close "$net_a and $net_b $apart um apart at ($ax0, $ay0)"
        }
    }
}
stop_on $close "TopMetal2 spacing"

stop_on [check_supplies {VDD VDD_SW VSS}] "supply connections"
save_stage 5_grid
