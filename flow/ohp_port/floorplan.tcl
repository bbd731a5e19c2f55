# ohp_port floorplan

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl

read_kit $place_corner $macro_masters
read_verilog $::env(NETLIST)
link_design $top_module
read_constraints $::env(SDC)
check_constraints 1_floorplan

# Outline
# The outline is fixed at release 1.0's, which the chip's floorplan is
# built on, so it no longer follows the cell count. The utilization that
# the netlist gives at the start is reported against it.
set die_width 1072.80
set die_height 1073.52
set margin_x [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

# Area to place
set scan_area [expr {[[[ord::get_db] findMaster $scan_register] getWidth]
                     * [[[ord::get_db] findMaster $scan_register] getHeight] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
        set cell_area [expr {$cell_area + max($area, $scan_area)}]
        incr registers
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: %d registers, cells %.0f um2 (scan), SRAMs %.0f um2,\
              core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
          $registers $cell_area $macro_area $core_width $core_height \
          $die_width $die_height \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_signal_tracks
set_routing_layers -signal [join $signal_layers -]

save_stage 1_floorplan
