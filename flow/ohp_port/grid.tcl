# ohp_port power grid: Metal5 and TopMetal1, supply pins on TopMetal1

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl

open_stage 3_pins

# Supply nets
foreach {net use} {VDD POWER VSS GROUND} {
    if {[[ord::get_db_block] findNet $net] eq "NULL"} {
        set created [odb::dbNet_create [ord::get_db_block] $net]
        $created setSpecial
        $created setSigType $use
    }
}

# The SRAMs' VDDARRAY! joins the partition's own supply, so the array is
# switched with the rest of ports 2 and 3.
add_supply_connections {}
global_connect

set_voltage_domain -power VDD -ground VSS

# Core grid
# TopMetal1 runs the full height, so the top's TopMetal2 can cross it
# anywhere. The straps must give each net at least 25 um of width because
# the top's drop analysis counts on them to feed the north half of ports
# 2 and 3.
define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps sit halfway between rails: over a rail of the other net
# they would block that rail's via stacks to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$m5_strap_pitch / 4 + $row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset [expr {$tm1_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Their supply pins run upright on Metal4 over the whole macro, so dense
# Metal5 straps cross every one of them and climb to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary \
    -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# TopMetal1 width per net over the full height
set block [ord::get_db_block]
set die_height [microns [[$block getDieArea] dy]]
foreach net {VDD VSS} {
    set width 0.0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"
                && [microns [$box getDY]] >= $die_height - 0.01} {
                set width [expr {$width + [microns [$box getDX]]}]
            }
        }
    }
    puts [format "Grid: %s has %.1f um of full-height TopMetal1" $net $width]
    if {$width < $min_tm1_width_per_net} {
        error "$net has only $width um of full-height TopMetal1"
    }
}

stop_on [check_supplies {VDD VSS}] "supply connections"
save_stage 4_grid
