# ohp_top scan chains, stitched by where the registers were placed

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl
source $flow_dir/scan.tcl

open_stage 6_global

set block [ord::get_db_block]

# The clock port behind a register, back through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            break
        }
    }
    return {}
}

# Registers by clock
set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {![is_scan_register $inst]} {
        continue
    }
    set clock [clock_port $inst]
    if {$clock eq {}} {
        lappend unclocked [$inst getName]
    } else {
        dict lappend domains $clock $inst
    }
}
stop_on $unclocked "registers without a clock port"
foreach clock [dict keys $domains] {
    if {$clock ni [dict values $scan_chain_clocks]} {
        error "[llength [dict get $domains $clock]] registers on $clock, which has no chain"
    }
}

# A chain must not end on a sync wrapper's meta register either
proc may_end_top_chain {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(^|\.)meta(\[\d+\])?\$} $name]} {
        return 0
    }
    return [may_end_chain $inst]
}

# The scan pins are on the west edge, so each chain runs east along the
# lower half of its registers and comes back west along the upper half.
proc order_loop {insts} {
    lassign [halves [sort_by y $insts]] lower upper
    return [concat [snake_order $lower x min 1] [snake_order $upper x min 0]]
}

# The two clk_core chains split that clock's registers by height, so they
# are balanced to one register.
set core_chains [dict keys [dict filter $scan_chain_clocks value clk_core]]
if {[llength $core_chains] != 2} {
    error "expected two clk_core chains, not [llength $core_chains]"
}
lassign [halves [sort_by y [dict get $domains clk_core]]] lower upper
set members [dict create [lindex $core_chains 0] $lower [lindex $core_chains 1] $upper]
dict for {chain clock} $scan_chain_clocks {
    if {$clock ne "clk_core"} {
        dict set members $chain [dict get $domains $clock]
    }
}

# Cells left driving nothing go, back to the tie cell that fed them.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

set report [open $run_dir/reports/scan_chains.rpt w]
dict for {chain clock} $scan_chain_clocks {
    lassign [stitch_chain $chain [order_loop [dict get $members $chain]] may_end_top_chain] order tie

    # Synthesis ties these outputs to 0 through a buffer each. The buffers
    # go, and so does the tie cell once nothing else reads it.
    if {$tie ne "NULL"} {
        remove_unloaded $tie
    }

    puts $report "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "Scan: chain $chain on $clock has [llength $order] registers, ends on [[lindex $order end] getName]"
}
close $report

save_stage 7_stitch
