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
upsize_clock_drivers $tree_slew

# Repair at both corners
repair_on_clock_tree 9_cts {VDD VDD_SW VSS} $tree_slew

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

save_stage 9_cts
