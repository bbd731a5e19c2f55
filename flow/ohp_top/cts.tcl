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

# Supply rules
# A DEF keeps no global connection rules, so those of the grid stage are
# given again, the switched partitions' first. Without them the fill cells
# of the last stage stay off the supplies.
foreach name $switched_partitions {
    add_global_connection -net VDD_SW -inst_pattern "^$name\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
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
# takes more than 8 sinks. The tree builder reads each partition's clock
# insertion delay from its view (max and min clock tree paths on clk_core)
# and balances the partitions' pins that much earlier than the top's
# registers. The skew bound keeps it from spending skew on timing.
set cluster_size 8
set buffer_distance 160.0
set max_skew 0.15
source $::env(LAYOUT_HOOKS)
build_clock_tree $cluster_size $buffer_distance $max_skew

# Port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_stage_timing 9_cts_built

# Repair at both corners
# Hold is repaired with 0.1 ns in hand, which the SRAMs' inputs need on
# this kit.
set setup_margin 0.05
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing 9_cts
stop_on [check_supplies {VDD VDD_SW VSS}] "supply connections"
stop_on [check_port_buffers] "port buffers"

# Clock arrivals at the macros
# The top's SRAM clock pins sit on the register tree, so a pin further than
# the skew bound from the registers' mean arrival stops here. The
# partitions' pins are reported for the record against the mean.
set faults {}
foreach corner $repair_corners {
    set mean [mean_clock_arrival clk_core $corner]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $macro_masters} {
            foreach name {A_CLK A_BIST_CLK} {
                set pin [get_pins [$inst getName]/$name]
                set arrival [rising_arrival $pin $corner]
                puts [format "Clock: %s %s at %.3f ns, registers' mean %.3f ns" \
                          [get_full_name $pin] $corner $arrival $mean]
                if {abs($arrival - $mean) > $max_skew} {
                    lappend faults [format "%s is %.3f ns from the mean at %s" \
                                        [get_full_name $pin] [expr {$arrival - $mean}] $corner]
                }
            }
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
