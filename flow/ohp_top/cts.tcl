# ohp_top clock tree on the routed partition's views, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl
source $flow_dir/ohp_top/timing.tcl

# Routed partition
# The top was placed on the placed partition's abstract. The routed one has
# the same outline, pins and obstructions, and adds the pins' antenna areas.
# A database keeps the library it was saved with, so the placed top is read
# from its DEF under the routed abstract instead.
read_kit $repair_corners $macro_masters
read_def $run_dir/8_placed.def
set_routing_layers -signal [join $signal_layers -]

# A DEF keeps no global connection rules, so those of the grid stage are
# given again. Without them the fill cells of the last stage stay off the
# supplies.
add_supply_connections $switched_partitions
global_connect

read_flow_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# Port buffers
# Every switching port needs a buffer between it and the logic or a
# partition pin. test_mode and mbist_en are held by case analysis in each
# mode and get none.
buffer_ports -inputs -outputs
keep_isolation_cells
repair_design
detailed_placement

# Clock tree
# The cells' fanout limit of 8 holds on clock nets too, so no leaf cluster
# takes more than 8 sinks. Tree cells go every 480 um: at 160 um each stage
# added about 50 ps, the tree took 49 levels and clocked the die 3.8 to
# 4.1 ns after the pin, and the boundary paths paid up to 0.33 ns of derate
# on their uncommon clock paths (0.20 ns at 480 um). The tree builder
# reads each partition's clock insertion delay from its view (max and min
# clock tree paths on clk_core) and balances the partitions' pins that much
# earlier than the top's registers. The skew bound keeps it from spending
# skew on timing.
set max_skew 0.15

# The tree is built to 0.125 ns of clock slew, so that 25 ps of the SDC's
# 150 ps stay for the routed wires and the corner extraction. The tree
# builder sizes its leaf drivers to this aim: at 0.10 ns most of them were
# buf_8, at 0.125 ns they are buf_2 and inv_4, which took 1.6 mW off each
# partition and 1.2 mW off the top's own cells on the workload, and the
# worst routed clock pin of the die reads 124.5 ps at the slow corner
# (check-clock-slew). The SDC is read again after the tree, and its own
# limit holds from then on.
set tree_slew 0.125
set_max_transition -clock_path $tree_slew [all_clocks]
source $::env(LAYOUT_HOOKS)
build_clock_tree 8 480.0 $max_skew

# The placement estimate misses most of what the ECO's wires add on long
# nets, so the drivers are sized on the slow estimate with 1.31 times its
# wire capacitance and 2.5 times its resistance, the ratios of the ECO's
# wires to the estimate over the release 1.1 tree nets with loads over
# 400 um from their driver.
# Scaled so, the estimate came within 20 ps of the ECO on every net that it
# put over 110 ps, which keeps the aim of 125 ps under the ECO's 145 ps.
# The nets of the trunk rule below are still reported over the aim here,
# because the estimate does not see the rule.
set routed_clock_wires {1.31 2.5}
upsize_clock_drivers $tree_slew $routed_clock_wires

# Repair at both corners
repair_on_clock_tree 9_cts {VDD VDD_SW VSS} $tree_slew $routed_clock_wires

# Clock arrivals at the macros
# The top's SRAM clock pins are held to the skew bound like the
# partition's. The partitions' pins are reported for the record against the
# mean.
set faults {}
foreach corner $repair_corners {
    set mean [mean_clock_arrival clk_core $corner]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $macro_masters} {
            lappend faults {*}[sram_clock_faults $inst $corner $mean $max_skew]
        } elseif {$master eq $partition_master} {
            set pin [get_pins [$inst getName]/clk_core]
            set arrival [rising_arrival $pin $corner]
            puts [format "Clock: %s %s at %.3f ns, %.3f ns ahead of the registers' mean %.3f ns" \
                      [get_full_name $pin] $corner $arrival [expr {$mean - $arrival}] $mean]
        }
    }
}
stop_on $faults "SRAM clocks"

# Trunk rule
# A size 16 driver has no larger size, so its wire is made better instead.
# On the ECO's wires the trunk clknet_1_0_0_clk_core, a buf_16 driving two
# inv_16 over 895 um of Metal5, read 155 ps with 1,045 ohm, of which its
# 25 via cuts made about 585 ohm and the metal 460 ohm. Twice the width on
# Metal4 and Metal5 halves the metal's part. Coupling makes 58% of the
# net's capacitance, so the spacing is twice the layers' own, about that of
# the tree builder's rule. Four times the spacing made the router jog the
# trunk between Metal5 tracks more often, and its vias cost more than the
# coupling saved (149 ps). The router keeps to single-cut vias on this
# rule, even where it lists double-cut ones.
create_ndr -name clock_trunk -spacing *2 -width {Metal4:Metal5 *2}
set trunk_nets 0
foreach net [clock_tree_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [regexp {^sg13g2_(buf|inv)_16$} [get_property [get_property $driver instance] ref_name]]} {
        assign_ndr -ndr clock_trunk -net [get_full_name $net]
        incr trunk_nets
    }
}
puts "Clock: $trunk_nets nets of size 16 drivers on the trunk rule"

save_stage 9_cts
