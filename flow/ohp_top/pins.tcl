# ohp_top pins: receive words under each port, its words above it, bus across the band

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

open_stage 2_macros

set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set partition_top [microns [[[$block findInst [lindex $partitions 0]] getBBox] yMax]]

# The partition pin that a top port reaches through at most three cells
# (port buffers, clamps), as {x y}; empty if there is none.
proc partition_pin_of {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set nets [expr {$net eq "NULL" ? {} : [list $net]}]
    set seen {}
    for {set depth 0} {$depth <= 3 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq $::partition_master} {
                    set box [$iterm getBBox]
                    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]]
                }
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return {}
}

proc place_vertical {name x y} {
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list [snap $x $::site_width] $y] \
        -force_to_die_boundary
}

proc place_horizontal {name x y} {
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $x [snap $y 0.42]] \
        -force_to_die_boundary
}

# Receive words south and descrambled words north, each in line with the
# partition pin that it feeds or comes from
foreach {patterns edge} {{rx*_valid rx*_data*} south {dsc*} north} {
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    foreach name [port_names $patterns] {
        set pin [partition_pin_of $name]
        if {$pin eq {}} {
            error "$name reaches no partition pin"
        }
        place_vertical $name [lindex $pin 0] $y
    }
}

# Selector commands, clock and core reset at the north centre
set centre_row [port_names {sel_* clk_core rst_core_n}]
set x [expr {($die_width - [llength $centre_row] * $pin_pitch) / 2}]
foreach name $centre_row {
    place_vertical $name $x $die_height
    set x [expr {$x + $pin_pitch}]
}

# Bus across the band: in on the west edge, out on the east edge, same rows
set band_bottom [expr {$partition_top + $clamp_depth}]
foreach {pattern x} [list bus_in* 0.0 bus_out* $die_width] {
    set names [port_names $pattern]
    set y [expr {$band_bottom + ($die_height - $north_margin - $band_bottom - [llength $names] * $bus_pin_pitch) / 2}]
    foreach name $names {
        place_horizontal $name $x $y
        set y [expr {$y + $bus_pin_pitch}]
    }
}

# APB, its clock and reset, and test on the west edge beside port 0
set west_row [port_names {pclk presetn apb_* irq test_mode scan_en scan_in* scan_out* mbist_*}]
set y [expr {$partition_top - [llength $west_row] * $pin_pitch - $pin_pitch}]
foreach name $west_row {
    place_horizontal $name 0.0 $y
    set y [expr {$y + $pin_pitch}]
}

stop_on [unplaced_pins] "unplaced pins"

save_stage 3_pins
