# ohp_port global placement, timing-driven at the slow corner

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl

open_stage 5_scan
# Scan data pins stay open until the chains are stitched, so the untimed
# endpoint check waits for the next stage.
read_constraints $::env(SDC)

# Target density a little above what the rows hold, so that cells of one
# stage cluster while routing keeps room.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [microns [[$row getBBox] dx]] * [microns [[$row getBBox] dy]]}]
}
lassign [design_area] cells macros
set density [expr {min(0.9, $cells / $row_area + $density_margin)}]
puts [format "Placement: rows %.1f%% full, target density %.2f" [expr {100 * $cells / $row_area}] $density]

# Framer at the south centre, over the receive pins
# The framer's 32-offset search is the densest logic of the partition and
# must stay clear of the SRAMs in the north corners. Its registers, logic and
# clock gates are placed as one unit in a region of their own.

# Cell kinds
# A register has a clock pin and no gated clock output, so clock gates count
# as logic and the logic that feeds their enables follows them.
set kind [dict create]
set framer {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        dict set kind $name other
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        set matched 0
        foreach pattern $framer_registers {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        dict set kind $name [expr {$matched ? "framer" : "other"}]
        if {$matched} {
            lappend framer $inst
        }
    } else {
        dict set kind $name logic
    }
}
if {[llength $framer] == 0} {
    error "no framer registers match $framer_registers"
}

# Logic cells that drive the given nets, directly or through other logic.
# The walk goes backwards and stops at registers, SRAMs and input ports.
proc fan_in_logic {nets kind} {
    set reached [dict create]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict get $kind $name] ne "logic" || [dict exists $reached $name]} continue
                dict set reached $name $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $reached
}

proc input_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# Framer logic
# Synthesis leaves the framer's logic cells without names of their own, so
# they are found by structure. A logic cell is the framer's when every
# register, SRAM and output port that its fan-out reaches belongs to the
# framer. That takes in the search and shift logic between framer
# registers, the logic from the receive pins into them, and the framer's
# clock gates with their enables. Logic shared with another unit stays out.
set others {}
dict for {name type} $kind {
    if {$type eq "other"} {
        lappend others [$block findInst $name]
    }
}
set other_nets [input_nets $others]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend other_nets [$bterm getNet]
    }
}
set shared [fan_in_logic $other_nets $kind]
set framer_logic {}
dict for {name inst} [fan_in_logic [input_nets $framer] $kind] {
    if {![dict exists $shared $name]} {
        lappend framer_logic $inst
    }
}

# A walk that finds no logic, or that leaks into the rest of the partition,
# means the names or the netlist changed under this script.
set framer_area 0.0
foreach inst [concat $framer $framer_logic] {
    set master [$inst getMaster]
    set framer_area [expr {$framer_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $framer_logic] == 0} {
    error "no logic cell feeds the framer registers alone"
}
if {$framer_area > 0.25 * $cells} {
    error [format "framer cells take %.0f um2 of %.0f um2, over a quarter of the partition" $framer_area $cells]
}

# Region size
# The region holds the framer's cell area at the target density, so that no
# part of it stays empty. It is a whole number of rows high and stands on
# the core's south edge.
set region_area [expr {$framer_area / $density}]
set rows [expr {int(ceil(sqrt($region_area / $framer_aspect) / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($region_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]
set core [$block getCoreArea]
set left [expr {[$core xMin] + [dbu [snap [expr {([microns [$core dx]] - $width) / 2}] $site_width]]}]
set bottom [$core yMin]
set right [expr {$left + [dbu $width]}]
set top [expr {$bottom + [dbu $height]}]
if {$width > [microns [$core dx]] / 2 || $height > [microns [$core dy]] / 2} {
    error [format "framer region of %.1f x %.1f um takes over half the core's width or height" $width $height]
}
puts [format "Placement: framer %d registers and %d logic cells, %.0f um2, region %.1f x %.1f um at %.0f%%" \
          [llength $framer] [llength $framer_logic] $framer_area $width $height \
          [expr {100 * $framer_area / ($width * $height)}]]

set region [odb::dbRegion_create $block framer]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region framer]
foreach inst [concat $framer $framer_logic] {
    $group addInst $inst
}

global_placement -timing_driven -density $density
report_placed_timing 6_global

save_stage 6_global
