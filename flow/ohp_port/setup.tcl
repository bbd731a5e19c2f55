# ohp_port layout settings

set top_module ohp_port
set macro_masters {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Floorplan
# The fixed outline gives cells plus SRAMs 52% of the core at the start,
# with every register counted at the area of the scan register that
# replaces it after the floorplan.
set target_utilization 0.52
set scan_register sg13g2_sdfrbpq_1
set core_margin 10.0

# SRAMs in the north corners, pins (bottom edge) facing the logic. The
# narrow section DCC buffer goes west and the line DCC buffer east.
set sram_west RM_IHPSG13_1P_256x16_c2_bm_bist
set sram_east RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_orientation R0
set halo_side 10.0
set halo_pin_side 15.0

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch 1.44
set pin_group_gap 4.8

# Power grid
set tm1_strap_width 4.0
set tm1_strap_pitch 75.6
set m5_strap_width 1.6
set m5_strap_pitch 60.48
set sram_strap_width 2.0
set sram_strap_pitch 10.0
set min_tm1_width_per_net 25.0

# Placement
set density_margin 0.10
set framer_registers {u_rx_path.u_framer.* u_rx_path/u_framer/*}
# The framer's region is twice as wide as it is high, so that it lies
# along the south edge over the receive pins.
set framer_aspect 2.0
set scan_chains 2
