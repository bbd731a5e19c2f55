# Timing ECO on a routed database, for both levels
#
# The ECO runs in two sessions a round. The first extracts the routed
# wires, times them at each corner and decides. With no violation it copies
# the routed stage unchanged, because an extraction drops the router's
# patches from the database and a session that has extracted must not save
# it. Otherwise a second session reads the routed database again with the
# first one's corner SPEFs, repairs, and routes only the nets whose pins
# changed. The repair sees the rerouted nets only as estimates, so a second
# round judges its result on extracted wires and repairs what is left.

# Wires for the ECO
# The ECO must leave both the sign-off and flat timing with their margins,
# so it judges on the wires of the own checks, which read each corner the
# more pessimistic way.
source $flow_dir/extract.tcl

# Clock slew
# The tree is built to 125 ps on estimated wires. On these wires the top's
# trunk read up to 153.6 ps at the slow corner, over the 150 ps clock-path
# limit, so the ECO upsizes the driver of each tree net that reads over
# 145 ps. A size 16 driver has no larger size, so its loads over 250 um
# away get a buf_16 halfway, as in the tree stage. A clock gate has one
# size, and its net to the tree cell beside it is short unless the router
# went round, so that net is routed again.
set eco_clock_slew 0.145

proc clock_slew_over {aim} {
    set over {}
    foreach net [clock_tree_nets] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > $aim} {
            lappend over [list $net $worst]
        }
    }
    return $over
}

# Returns the clock gates' nets to be routed again
proc upsize_slow_clock_drivers {aim} {
    set sizes {1 2 4 8 16}
    set handled {}
    set reroute {}
    for {set round 1} {$round <= 3} {incr round} {
        set resized 0
        foreach entry [clock_slew_over $aim] {
            lassign $entry net worst
            set name [get_full_name $net]
            if {$name in $handled} continue
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set cell [expr {[llength $driver] == 1 ? [get_property [get_property $driver instance] ref_name] : "port"}]
            if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $cell -> family size] && $size < 16} {
                set larger ${family}_[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
                replace_cell [get_full_name [get_property $driver instance]] $larger
                incr resized
            } elseif {[regexp {_16$} $cell] && [split_clock_nets [list [list $net $cell $worst]]] > 0} {
                puts [format "ECO: clock net %s (%s) at %.3f ns split halfway to its far loads" $name $cell $worst]
                lappend handled $name
                incr resized
            } elseif {[string match *gcp* $cell]} {
                puts [format "ECO: clock net %s (%s) at %.3f ns routed again" $name $cell $worst]
                lappend handled $name
                lappend reroute $name
            } else {
                puts [format "ECO: clock net %s (%s) stays at %.3f ns" $name $cell $worst]
                lappend handled $name
            }
        }
        puts "ECO: round $round, $resized clock tree drivers upsized or split for a slew of $aim ns"
        if {$resized == 0} {
            break
        }
    }
    return $reroute
}

# A level whose port budgets depend on the clock arrivals sets them again
# on the extracted wires.
proc budgets_on_wires {} {
    if {[llength [info procs ::add_die_port_budgets]] > 0} {
        add_die_port_budgets
    }
}

proc eco_spef {corner} {
    return $::eco_dir/$corner.spef
}

proc eco_verdict {} {
    set channel [open $::eco_dir/verdict]
    set verdict [string trim [read $channel]]
    close $channel
    return $verdict
}

proc eco_margins {} {
    set setup [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $::eco_setup_margin}]
    set hold [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::eco_hold_margin}]
    return [list $setup $hold]
}

# First session: extract, time and decide
proc judge_timing_eco {routed stage} {
    global run_dir repair_corners eco_dir
    extract_by_corner $eco_dir $repair_corners
    foreach corner $repair_corners {
        read_spef -corner $corner [eco_spef $corner]
    }
    budgets_on_wires
    report_stage_timing ${stage}_before

    lassign [eco_margins] setup_margin hold_margin
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew_over [llength [clock_slew_over $::eco_clock_slew]]
    set verdict [expr {$setup < $setup_margin || $hold < $hold_margin || $slew_over > 0 ? "repair" : "clean"}]
    puts [format "ECO: worst setup slack %.3f ns against %.3f, worst hold slack %.3f ns against %.3f, %d clock nets over %.3f ns: %s" \
              $setup $setup_margin $hold $hold_margin $slew_over $::eco_clock_slew $verdict]
    set channel [open $eco_dir/verdict w]
    puts $channel $verdict
    close $channel

    if {$verdict eq "clean"} {
        foreach suffix {def odb} {
            file copy -force $run_dir/$routed.$suffix $run_dir/$stage.$suffix
            file mtime $run_dir/$stage.$suffix [clock seconds]
        }
    }
}

# Instances by name, with master, origin and orientation
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

proc changed_instances {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Signal nets on the pins of the given instances
proc instance_nets {instances} {
    set nets [dict create]
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Second session: repair, place the new and resized cells, and route the
# nets on their pins
proc run_timing_eco {stage} {
    global run_dir repair_corners signal_layers eco_dir
    foreach corner $repair_corners {
        read_spef -corner $corner [eco_spef $corner]
    }
    budgets_on_wires
    lassign [eco_margins] setup_margin hold_margin
    set before [instance_states]

    global_route -start_incremental
    source $::env(LAYOUT_HOOKS)
    favour_timing_over_area
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    set reroute [upsize_slow_clock_drivers $::eco_clock_slew]

    # Only new and resized cells may move: the rest are locked while the
    # legalizer runs, then released.
    set resized [changed_instances $before]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set changed [changed_instances $before]
    set nets [instance_nets $changed]
    foreach name $reroute {
        set net [[ord::get_db_block] findNet $name]
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    puts "ECO: [llength $changed] cells new, resized or moved, [llength $nets] nets routed again"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # Rerouted nets can break the antenna rule again, and each repair needs
    # another route. A round ends clean or the stage fails.
    lassign $signal_layers bottom_layer top_layer
    set drc_report $run_dir/reports/$stage.drc.rpt
    for {set round 1} {1} {incr round} {
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
        set antennas [check_antennas -report_file $run_dir/reports/$stage.antenna.rpt]
        set routing_clean [expr {[file size $drc_report] == 0}]
        if {$antennas == 0 && $routing_clean} {
            break
        }
        if {$round == 3} {
            error "$stage: routing or antenna violations left after three rounds, see $drc_report"
        }
        if {$antennas > 0} {
            repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
            global_connect
        }
    }

    save_stage $stage
    extract_by_corner $eco_dir/repaired $repair_corners
    foreach corner $repair_corners {
        read_spef -corner $corner $eco_dir/repaired/$corner.spef
    }
    budgets_on_wires
    report_stage_timing $stage
}

# ECO_STEP names the session, judge or repair, and ECO_ROUND its round of
# ECO_ROUNDS. Each round reads the last one's database, and the last round
# writes the stage.
proc run_eco_step {routed stage} {
    set step $::env(ECO_STEP)
    set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
    set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
    if {$round < 1 || $round > $rounds} {
        error "ECO round $round of $rounds"
    }
    set from [expr {$round == 1 ? $routed : "${stage}_[expr {$round - 1}]"}]
    set to [expr {$round == $rounds ? $stage : "${stage}_$round"}]
    set ::eco_dir $::run_dir/eco/round$round
    file mkdir $::eco_dir
    puts "ECO: round $round of $rounds, $from to $to"
    if {$step eq "repair" && [eco_verdict] eq "clean"} {
        puts "ECO: nothing to repair"
        return
    }
    open_clocked_stage $from
    if {$step eq "judge"} {
        judge_timing_eco $from $to
    } else {
        run_timing_eco $to
    }
}
