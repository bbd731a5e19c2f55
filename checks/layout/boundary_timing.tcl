# Boundary paths between the partitions and the top's registers, on the partition views or flat

source [file join [file dirname [info script]] .. .. flow common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set views [expr {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""}]
set out_dir $::env(OUT_DIR)
set partitions {u_port0 u_port1 u_port2 u_port3}
file mkdir $out_dir

# Design
# read_kit adds the partition's abstract and its view for the corner when
# PARTITION_LEF and PARTITION_LIB are set.
read_kit $corner {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_verilog $::env(TOP_NETLIST)
if {$views} {
    link_design ohp_top
} else {
    read_verilog $::env(PORT_NETLIST)
    link_design -hier ohp_top
}

# Wires, read before the SDC and again after it, as in flat timing
proc read_wires {} {
    global partitions views
    read_spef $::env(TOP_SPEF)
    if {!$views} {
        foreach partition $partitions {
            read_spef -path $partition $::env(PORT_SPEF)
        }
    }
}

set ::clock_tree_built 1
read_wires
read_sdc $::env(SDC)
read_wires

# Every driver must have wires. A partition output that the top leaves
# open (st_s1) drives no net and is let through.
proc loaded {name} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    return [expr {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        continue
    }
    set name [string trim $line]
    if {$name ne "" && ($section eq "partially unannotated" || [loaded $name])} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    puts $annotation
    error "wires are missing on [llength $missing] nets"
}

# Endpoints and startpoints of the top's own registers and SRAMs
set top_clocks {}
foreach pin [all_registers -clock_pins] {
    if {![string match u_port* [get_full_name $pin]]} {
        lappend top_clocks $pin
    }
}
set top_data {}
foreach pin [all_registers -data_pins] {
    if {![string match u_port* [get_full_name $pin]]} {
        lappend top_data $pin
    }
}

# One path comes back for each path group.
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# The arrival where the paths cross the partition's edge, latest for
# setup and earliest for hold, over both edges. Path points are not used,
# because their handles go stale in a long session.
proc edge_arrival {pins check} {
    set found {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin arrival_${check}_$edge]
            if {$value ne "" && abs($value) < 1e9} {
                lappend found $value
            }
        }
    }
    if {[llength $found] == 0} {
        error "no arrival at [lmap pin $pins {get_full_name $pin}]"
    }
    return [expr {$check eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

# A path cannot be asked through a module's pin, so a flat session takes
# the leaf pins on the partition's side of it: the driver of an output,
# the loads of an input. A view's pin is a leaf pin already.
proc edge_pins {pin partition direction} {
    global views
    if {$views} {
        return [list $pin]
    }
    set net [get_nets -quiet [get_full_name $pin]]
    if {$net eq ""} {
        return {}
    }
    set wanted [expr {$direction eq "out" ? "output" : "input"}]
    set found {}
    foreach leaf [get_pins -of_objects $net] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $wanted
            && [string match $partition/* [get_full_name $leaf]]} {
            lappend found $leaf
        }
    }
    return $found
}

# Paths through a partition pin, optionally of one edge there (rise, fall)
proc boundary_query {through direction {edge ""}} {
    global views top_clocks top_data
    set prefix [expr {$edge eq "" ? "" : "${edge}_"}]
    if {$direction eq "out"} {
        return [list -${prefix}through $through -to $top_data]
    } elseif {$views} {
        return [list -from $top_clocks -${prefix}to $through]
    }
    return [list -from $top_clocks -${prefix}through $through]
}

proc put_row {channel args} {
    puts $channel [join $args \t]
}

# Paths through each pin
# Out of a partition the paths end at the top's registers. Into it they
# start at the top's registers and end at the view's pin, or at the
# partition's registers, SRAMs and clock gates when flat.
set table [open $out_dir/boundary.tsv w]
put_row $table mode corner timing partition pin direction check slack_ns edge_arrival_ns startpoint endpoint
set counted 0
foreach partition $partitions {
    set instance [get_cells $partition]
    foreach pin [get_pins -of_objects $instance] {
        set name [get_full_name $pin]
        set direction [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
        if {$name eq "$partition/clk_core" || [get_property $pin direction] ni {input output}} {
            continue
        }
        set through [edge_pins $pin $partition $direction]
        if {[llength $through] == 0} {
            continue
        }
        foreach check {max min} {
            set found [find_timing_paths {*}[boundary_query $through $direction] -path_delay $check \
                           -group_path_count 1]
            set path [worst_path $found]
            if {$path eq ""} {
                continue
            }
            set arrival [edge_arrival $through $check]
            put_row $table $mode $corner [expr {$views ? "views" : "flat"}] $partition $name $direction \
                [expr {$check eq "max" ? "setup" : "hold"}] [format %.4f [get_property $path slack]] \
                [format %.4f $arrival] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
            incr counted
        }
    }
}
close $table
if {$counted == 0} {
    error "no path between the partitions and the top's registers"
}

# Whole paths of the pins in REPORT_PINS, each edge at the pin, so that
# the views and flat timing can be compared piece by piece
set report_pins [expr {[info exists ::env(REPORT_PINS)] ? $::env(REPORT_PINS) : ""}]
if {$report_pins ne ""} {
    set report $out_dir/pins.rpt
    close [open $report w]
    foreach name $report_pins {
        set pin [get_pins $name]
        set direction [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
        set through [edge_pins $pin [lindex [split $name /] 0] $direction]
        if {[llength $through] == 0} {
            error "no leaf pin at $name"
        }
        foreach check {max min} {
            foreach edge {rise fall} {
                report_checks {*}[boundary_query $through $direction $edge] -path_delay $check \
                    -format full_clock_expanded -fields {slew cap input_pins} -digits 4 >> $report
            }
        }
    }
}
puts "boundary timing $mode $corner [expr {$views ? "views" : "flat"}]: $counted paths written to $out_dir"
