# ohp_top layout settings

set top_module ohp_top
set partition_master ohp_port
set partitions {u_port0 u_port1 u_port2 u_port3}
set switched_partitions {u_port2 u_port3}
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}

# Floorplan
# One row of partitions on the south edge, the top band above it: west
# strip + 4 partitions + 3 channels + east margin across, south margin +
# partition + band + north margin up, on the fixed outline.
set west_strip 100.0
set east_margin 70.0
set channel 20.0
set south_margin 40.0
set band_height 280.0
set north_margin 30.0
set core_margin 5.0
set partition_halo 12.0

# Top SRAMs in the band against the north margin, each over the channel
# between two partitions, where no partition pin column rises
set sram_channels {0 2}
set sram_halo 10.0
set sram_pin_halo 15.0

# Placement regions in the band, as width x height in um
set bus_stage_size {220.0 160.0}
set clamp_depth 40.0
set clamp_margin 40.0
set aps_width 900.0

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch 1.44
set bus_pin_pitch 0.84

# Scan
# The top's own chains, by scan port index and clock. The partitions' chains
# on ports 0 to 7 are wired in the RTL.
set scan_register sg13g2_sdfrbpq_1
set scan_chain_clocks {8 clk_core 9 clk_core 10 pclk}

# Power grid
set tm1_strap_width 6.0
set channel_strap_width 10.0
set tm2_strap_width 8.0
set tm2_strap_pitch 60.0
set tm2_spacing 5.0
set tap_width 12.0
set tap_depth 25.0
set north_taps 3
set south_taps {u_port0 2 u_port1 1 u_port2 2 u_port3 2}

# Placement
set density_margin 0.10

# Spare cells
source $flow_dir/spares.tcl

# Isolation cells
# The clamps of ports 2 and 3 are the isolation cells that the UPF names.
# Repair must neither merge them into other gates nor buffer the wires
# from the switched partitions into them, so both are dont_touch. A DEF
# keeps no such flag, so a stage that starts from one sets it again, after
# the port buffers: the resizer puts no buffer after a dont_touch cell.
proc keep_isolation_cells {} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        if {[string first g_isolation [$inst getName]] == 0} {
            $inst setDoNotTouch 1
            incr cells
        }
    }
    set wires 0
    foreach name $::switched_partitions {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $net setDoNotTouch 1
                incr wires
            }
        }
    }
    if {$cells == 0 || $wires == 0} {
        error "no isolation cells or switched outputs found"
    }
    puts "Top: $cells isolation cells and $wires switched outputs kept as they are"

    # Spare cells lose their flags in a DEF the same way
    set spares [keep_spares]
    if {$spares > 0} {
        puts "Spares: $spares spare cells locked again"
    }
}
