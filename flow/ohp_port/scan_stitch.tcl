# ohp_port scan chains, stitched by where the registers were placed

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/scan.tcl

open_stage 6_global
set block [ord::get_db_block]

set registers {}
foreach inst [$block getInsts] {
    if {[is_scan_register $inst]} {
        lappend registers $inst
    }
}

# A chain must not end on a sync wrapper's meta register either
proc may_end_port_chain {inst} {
    if {[regexp {(^|[./])meta(\[\d+\])?(\$|$)} [$inst getName]]} {
        return 0
    }
    return [may_end_chain $inst]
}

# Chain 0 takes the west half and chain 1 the east half, by x. Each half is
# walked as a U: down its outer column and up its inner one, so that both
# ends lie at the north edge beside the scan pins. Within a column the walk
# snakes across bands about one register pitch high.
lassign [halves [sort_by x $registers]] west_half east_half
lassign [halves [sort_by x $west_half]] west_outer west_inner
lassign [halves [sort_by x $east_half]] east_inner east_outer
set orders [list \
    [concat [snake_order $west_outer y max 1] [snake_order $west_inner y max 0]] \
    [concat [snake_order $east_outer y max 1] [snake_order $east_inner y max 0]]]

set report [open $run_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [stitch_chain $chain [lindex $orders $chain] may_end_port_chain] order old

    # The RTL ties scan_out off; its tie cell goes once the port is moved.
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "Scan: chain $chain has [llength $order] registers, ends on [[lindex $order end] getName]"
}
close $report

save_stage 7_stitch
