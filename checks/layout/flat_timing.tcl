# Flat timing of the top with every partition by its routed netlist and
# wires, one corner a session, each mode given as a scene of its own

source [file join [file dirname [info script]] .. .. flow common.tcl]

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set partitions {u_port0 u_port1 u_port2 u_port3}
file mkdir $out_dir

# Design
read_kit $corner {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PORT_NETLIST)
link_design -hier ohp_top

# Modes
# Every scene must exist before the wires are read, or the later ones are
# timed without them.
set ::clock_tree_built 1
set libraries [lmap library [get_libs *] {get_name $library}]
set modes {}
foreach {mode sdc} $::env(MODE_SDCS) {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
    lappend modes $mode
    set mode_sdc($mode) $sdc
}

proc read_wires {} {
    global partitions
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(PORT_SPEF)
    }
}

# The SDC takes its port references from the arrivals, so the wires are
# read before it, and again after it because a load set later is timed
# wrongly until they are.
read_wires
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
}
read_wires

source [file join [file dirname [info script]] annotation.tcl]
check_annotation

proc put_row {channel args} {
    puts $channel [join $args \t]
}

# Slack
set slack [open $out_dir/slack.tsv w]
put_row $slack mode corner setup_ns hold_ns reference_pin
foreach mode $modes {
    set_mode $mode
    set reference [lindex [at_mean_arrival clk_core] end]
    put_row $slack $mode $corner [format %.4f [sta::worst_slack -max -scene $mode]] \
        [format %.4f [sta::worst_slack -min -scene $mode]] [get_full_name $reference]
    report_checks -scenes $mode -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 -fields {slew capacitance fanout} > $out_dir/$mode.setup.rpt
    report_checks -scenes $mode -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 -fields {slew capacitance fanout} > $out_dir/$mode.hold.rpt
}
close $slack

# Clock arrival at every register
# Arrival is taken midway between early and late, which takes the derates
# of the SDC back out.
set arrivals [open $out_dir/arrivals.tsv w]
put_row $arrivals mode corner clock level register early_ns late_ns
foreach mode $modes {
    set_mode $mode
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set register [get_full_name [get_property $pin instance]]
            set level [expr {[regexp {^(u_port\d)/} $register -> partition] ? $partition : "top"}]
            put_row $arrivals $mode $corner $name $level $register \
                [format %.4f [get_property $pin arrival_min_rise]] \
                [format %.4f [get_property $pin arrival_max_rise]]
        }
    }
}
close $arrivals

# Clock network
# The tree is walked from each clock port through buffers, inverters,
# muxes and clock gates, and into the partitions through their clock pins,
# down to the register and SRAM clock pins.
proc is_sequential {instance} {
    global sequential
    set cell [get_property $instance ref_name]
    if {![info exists sequential($cell)]} {
        set sequential($cell) 0
        if {![string match *lgcp* $cell]} {
            foreach pin [get_pins -of_objects $instance] {
                if {[get_property $pin is_register_clock]} {
                    set sequential($cell) 1
                }
            }
        }
    }
    return $sequential($cell)
}

proc clock_network {port} {
    set found [list $port]
    set seen [dict create]
    set nets [list [get_nets -of_objects $port]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[get_property $pin direction] ne "input"} continue
            lappend found $pin
            if {[get_property $pin is_hierarchical]} {
                lappend nets [get_nets $name]
                continue
            }
            set instance [get_property $pin instance]
            if {[get_property $instance is_macro] || [is_sequential $instance]} continue
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                dict set seen [get_full_name $output] 1
                lappend found $output
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
    return $found
}

# Clock-path slew limits as the timer took them from the SDC
proc clock_slew_limits {mode} {
    global out_dir
    write_sdc $out_dir/$mode.effective.sdc
    set limits {}
    set channel [open $out_dir/$mode.effective.sdc]
    foreach line [split [read $channel] \n] {
        if {[string match "set_max_transition*-clock_path*" $line]} {
            lappend limits $line
        }
    }
    close $channel
    return $limits
}

# Every leaf pin of the die, to count the pins that carry a clock apart
# from the walk
set leaf_pins {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical]} {
        lappend leaf_pins $pin
    }
}

proc scope_of {name} {
    return [expr {[regexp {^(u_port\d)/} $name -> partition] ? $partition : "top"}]
}

set slews [open $out_dir/clock_slew.tsv w]
put_row $slews mode corner clocks pin cell rise_ns fall_ns
set limits [open $out_dir/clock_slew_limits.txt w]
set register_pins 0
foreach mode $modes {
    set_mode $mode
    foreach line [clock_slew_limits $mode] {
        put_row $limits $mode $line
    }
    set reached 0
    set walked [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            foreach pin [clock_network $source] {
                dict set walked [get_full_name $pin] 1
                if {[get_property $pin is_port]} {
                    set cell port
                } elseif {[get_property $pin is_hierarchical]} {
                    set cell partition
                } else {
                    set cell [get_property [get_property $pin instance] ref_name]
                    if {[get_property $pin is_register_clock]} {
                        incr reached
                    }
                }
                put_row $slews $mode $corner [join [lmap c [get_property $pin clocks] {get_name $c}] ,] \
                    [get_full_name $pin] $cell \
                    [format %.4f [get_property $pin slew_max_rise]] [format %.4f [get_property $pin slew_max_fall]]
            }
        }
    }
    # Registers without a clock are those of banks that the mode's case
    # analysis gates off, and the spare flops, whose clock pins are tied
    # low until an ECO uses them.
    set expected 0
    set spares 0
    set gated 0
    foreach pin [all_registers -clock_pins] {
        if {[llength [get_property $pin clocks]] > 0} {
            incr expected
        } elseif {[regexp {(^|/)spare_} [get_full_name $pin]]} {
            incr spares
        } else {
            incr gated
        }
    }
    puts "Registers $mode $corner: $expected clocked, $gated without a clock in this mode, $spares spare flops"
    if {$reached < $expected} {
        error "$mode: the clock walk reached $reached of $expected register clock pins"
    }

    # Census of the clock network
    # A pin that the timer clocks but the walk missed would have no slew
    # judged, so the session stops on it.
    set missed {}
    set carried [dict create top 0 u_port0 0 u_port1 0 u_port2 0 u_port3 0]
    foreach pin $leaf_pins {
        if {[llength [get_property $pin clocks]] == 0} continue
        set name [get_full_name $pin]
        dict incr carried [scope_of $name]
        if {![dict exists $walked $name]} {
            lappend missed $name
        }
    }
    set scopes [dict create top 0 u_port0 0 u_port1 0 u_port2 0 u_port3 0]
    foreach name [dict keys $walked] {
        dict incr scopes [scope_of $name]
    }
    set counts {}
    dict for {scope count} $scopes {
        lappend counts "$scope $count walked, [dict get $carried $scope] clocked"
    }
    puts "clock walk $mode $corner: [join $counts {; }]"
    if {[llength $missed] > 0} {
        puts "clock walk $mode $corner missed: [join [lrange $missed 0 9] {, }]"
        error "$mode: [llength $missed] pins carry a clock but the walk missed them"
    }
}
close $slews
close $limits
puts "flat timing $corner: [llength $modes] modes written to $out_dir"
