# ohp_port clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/ohp_port/timing.tcl

open_stage 8_placed $repair_corners
read_flow_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# Framer region
# The region has done its work once the cells are placed. Repair buffers
# and tree cells join no group, and the placer keeps them out of a region,
# so the framer's gates would reach their registers from outside it, with
# slow edges and skew. The region is removed before either is added.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Port buffers
# Every switching port needs a buffer between it and the logic. test_mode
# and mbist_en are held by case analysis in each mode and get none.
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so no leaf cluster
# takes more than 8 sinks, and buffers go every 160 um. The skew bound
# keeps the tree builder from spending skew on timing. Without it the SRAMs
# were clocked 0.7 ns ahead of the registers, and port registers drift from
# the mean arrival that the port budgets count from.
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
build_clock_tree 8 160.0 $max_skew
upsize_clock_drivers $tree_slew

# Repair at both corners
repair_on_clock_tree 9_cts {VDD VSS} $tree_slew

# SRAM clock pins
set faults {}
foreach corner $repair_corners {
    set mean [mean_clock_arrival clk_core $corner]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend faults {*}[sram_clock_faults $inst $corner $mean $max_skew]
        }
    }
}
stop_on $faults "SRAM clocks"

save_stage 9_cts
