# Clock tree of clk_core across the hierarchy at one corner, or with ODB set its wires in one layout

source [file join [file dirname [info script]] .. .. flow common.tcl]

set out_dir $::env(OUT_DIR)
set partitions {u_port0 u_port1 u_port2 u_port3}
file mkdir $out_dir

proc put_row {channel args} {
    puts $channel [join $args \t]
}

# Routed length per layer, vias left out. A net without a wire stops the
# session.
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "[$net getName] has no routed wire"
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            set layer [[$shape cget -layer] getName]
            if {[$box isVia]} {
                continue
            }
            set long [expr {max([$box getDX], [$box getDY])}]
            set wide [expr {min([$box getDX], [$box getDY])}]
            dict incr lengths $layer [expr {$long - $wide}]
        }
    }
    return $lengths
}

# The tree table names each net as the flat session sees it. The top's
# nets keep their names in the top's layout, and u_port0's stand for the
# partition's own, without the instance prefix. Each scope's root net is
# added. Returns pairs of flat and local names.
proc tree_nets {tree scope} {
    set timed [expr {$scope eq "top" ? "top" : "u_port0"}]
    set prefix [expr {$scope eq "top" ? "" : "u_port0/"}]
    set nets [list ${prefix}clk_core clk_core]
    set channel [open $tree]
    set columns [split [gets $channel] \t]
    while {[gets $channel line] >= 0} {
        set row [dict create {*}[concat {*}[lmap key $columns value [split $line \t] {list $key $value}]]]
        if {[dict get $row scope] eq $timed} {
            set name [dict get $row net]
            lappend nets $name [string range $name [string length $prefix] end]
        }
    }
    close $channel
    return [lsort -unique -stride 2 $nets]
}

proc write_tree_wires {odb scope tree} {
    global out_dir
    read_db $odb
    set block [ord::get_db_block]
    set nets [tree_nets $tree $scope]
    set wires [open $out_dir/wires_$scope.tsv w]
    put_row $wires scope net layer length_um rule driver x_um y_um
    foreach {name local} $nets {
        set net [$block findNet $local]
        if {$net eq "NULL"} {
            error "clock net $local is not in $odb"
        }
        set rule [$net getNonDefaultRule]
        set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set driver clk_core
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] placed x y
        } else {
            set instance [$driver getInst]
            set driver [$instance getName]
            lassign [$instance getLocation] x y
        }
        dict for {layer length} [wire_lengths $net] {
            put_row $wires $scope $name $layer [format %.2f [microns $length]] $rule $driver \
                [format %.2f [microns $x]] [format %.2f [microns $y]]
        }
    }
    close $wires
    if {$scope eq "top"} {
        set pins [open $out_dir/partition_pins.tsv w]
        put_row $pins partition x_um y_um
        foreach inst [$block getInsts] {
            set pin [$inst findITerm clk_core]
            if {[[$inst getMaster] isBlock] && $pin ne "NULL"} {
                set box [$pin getBBox]
                put_row $pins [$inst getName] [format %.2f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
                    [format %.2f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        close $pins
    }
    puts "clock tree wires of $scope: [expr {[llength $nets] / 2}] nets written to $out_dir"
}

if {[info exists ::env(ODB)]} {
    write_tree_wires $::env(ODB) $::env(SCOPE) $::env(TREE)
    exit
}

set corner $::env(CORNER)

# Design
read_kit $corner {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PORT_NETLIST)
link_design -hier ohp_top

# Wires and the functional constraints
# The wires are read before the SDC, whose port delays refer to the tree's
# arrivals, and again after it, because a load set later is timed wrongly
# until they are.
proc read_wires {} {
    global partitions
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(PORT_SPEF)
    }
}

set ::clock_tree_built 1
read_wires
read_sdc $::env(SDC)
read_wires

source [file join [file dirname [info script]] annotation.tcl]
check_annotation

# Arrivals of the clk_core rising edge
# A pin behind an odd number of inverters carries that edge as a fall.
proc edge_arrival {pin inverted side} {
    set edge [expr {$inverted ? "fall" : "rise"}]
    return [get_property $pin arrival_${side}_$edge]
}

proc arrivals {pin inverted} {
    set early [edge_arrival $pin $inverted min]
    set late [edge_arrival $pin $inverted max]
    return [list $early $late [expr {($early + $late) / 2}]]
}

# Registers and SRAMs end the walk, clock gates do not.
proc is_sink {instance} {
    global sink_cell
    set cell [get_property $instance ref_name]
    if {![info exists sink_cell($cell)]} {
        set sink_cell($cell) [expr {[get_property $instance is_macro] ? 1 : 0}]
        if {![string match *lgcp* $cell]} {
            foreach pin [get_pins -of_objects $instance] {
                if {[get_property $pin is_register_clock]} {
                    set sink_cell($cell) 1
                }
            }
        }
    }
    return $sink_cell($cell)
}

proc is_inverter {instance} {
    set cell [get_lib_cells -of_objects $instance]
    return [expr {$cell ne "" && [$cell is_inverter]}]
}

proc scope_of {name} {
    return [expr {[regexp {^(u_port\d)/} $name -> partition] ? $partition : "top"}]
}

# Tree walk
# Breadth first from the clk_core port through buffers, inverters and clock
# gates, and into each partition through its clock pin, where the level
# count starts again. Antenna diodes on the tree's nets are passed over.
# Every pin records its parent, so that the common part of two clock paths
# can be found.
set port [get_ports clk_core]
set parent(clk_core) ""
set polarity(clk_core) 0
set level(clk_core) 0
set queue [list [list [get_nets -of_objects $port] clk_core]]
set cells {}
set pins {}
set sinks {}
set seen [dict create]
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name] || [get_property $pin direction] ne "input"} {
            continue
        }
        dict set seen $name 1
        if {[get_property $pin is_hierarchical]} {
            set parent($name) $driver
            set polarity($name) $polarity($driver)
            set level($name) 0
            lappend pins $name
            lappend queue [list [get_nets $name] $name]
            continue
        }
        set instance [get_property $pin instance]
        if {[is_sink $instance]} {
            set parent($name) $driver
            set polarity($name) $polarity($driver)
            lappend sinks $name
            continue
        }
        set outputs [get_pins -of_objects $instance -filter "direction == output"]
        if {[llength $outputs] == 0 && [llength [[get_lib_cells -of_objects $instance] timing_arc_sets]] == 0} {
            continue
        }
        if {[llength $outputs] != 1} {
            error "clock tree cell [get_full_name $instance] has [llength $outputs] outputs"
        }
        set output [lindex $outputs 0]
        set output_name [get_full_name $output]
        set parent($name) $driver
        set polarity($name) $polarity($driver)
        set parent($output_name) $name
        set polarity($output_name) [expr {$polarity($name) ^ [is_inverter $instance]}]
        set level($output_name) [expr {$level($driver) + 1}]
        lappend cells [list $name $output_name]
        lappend queue [list [get_nets -of_objects $output] $output_name]
    }
}

# Tree cells
set tree [open $out_dir/tree.tsv w]
put_row $tree corner scope level instance cell input output net fanout parent \
    input_ns output_ns delay_ns slew_ns
foreach pair $cells {
    lassign $pair input output
    set input_pin [get_pins $input]
    set output_pin [get_pins $output]
    set instance [get_property $output_pin instance]
    set net [get_nets -of_objects $output_pin]
    set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
    set arrive [lindex [arrivals $input_pin $polarity($input)] 2]
    set leave [lindex [arrivals $output_pin $polarity($output)] 2]
    set edge [expr {$polarity($output) ? "fall" : "rise"}]
    put_row $tree $corner [scope_of $output] $level($output) [get_full_name $instance] \
        [get_property $instance ref_name] $input $output [get_full_name $net] $fanout $parent($input) \
        [format %.4f $arrive] [format %.4f $leave] [format %.4f [expr {$leave - $arrive}]] \
        [format %.4f [get_property $output_pin slew_max_$edge]]
}
close $tree

# Sinks: partition clock pins, registers and SRAMs
# The depth is the number of tree cells between the scope's root and the
# sink.
proc depth {name} {
    set count 0
    set node $::parent($name)
    while {$node ne "" && ![regexp {^(clk_core|u_port\d/clk_core)$} $node]} {
        if {[string match */Y $node] || [string match */X $node] || [string match */GCLK $node]} {
            incr count
        }
        set node $::parent($node)
    }
    return $count
}

set table [open $out_dir/sinks.tsv w]
put_row $table corner scope kind pin cell depth parent early_ns late_ns mean_ns
foreach name $pins {
    lassign [arrivals [get_pins $name] $polarity($name)] early late mean
    put_row $table $corner top partition_pin $name ohp_port [depth $name] $parent($name) \
        [format %.4f $early] [format %.4f $late] [format %.4f $mean]
}
foreach name $sinks {
    set pin [get_pins $name]
    set instance [get_property $pin instance]
    set kind [expr {[string match RM_IHPSG13_* [get_property $instance ref_name]] ? "sram" : "register"}]
    lassign [arrivals $pin $polarity($name)] early late mean
    put_row $table $corner [scope_of $name] $kind $name [get_property $instance ref_name] [depth $name] \
        $parent($name) [format %.4f $early] [format %.4f $late] [format %.4f $mean]
}
close $table

set expected [llength [all_registers -clock_pins -clock clk_core]]
set reached [llength [lsearch -all -inline [lmap name $sinks {get_property [get_pins $name] is_register_clock}] 1]]
if {$reached < $expected} {
    error "the clk_core walk reached $reached of $expected register and SRAM clock pins"
}

# Clock-path derate of the boundary paths
# For the worst setup and hold path of each partition in each direction,
# the clock paths of launch and capture are split at their last common
# pin. The derate's cost is the launch and capture clock arrivals as timed
# (late and early, or early and late for hold), less the reconvergence
# credit at the common pin, against the same arrivals undrated.
proc ancestors {name} {
    set chain {}
    while {$name ne ""} {
        lappend chain $name
        set name $::parent($name)
    }
    return $chain
}

proc common_pin {first second} {
    set chain [ancestors $first]
    foreach node [ancestors $second] {
        if {$node in $chain} {
            return $node
        }
    }
    error "$first and $second share no clock pin"
}

proc register_pins {scope side} {
    set found {}
    set pins [expr {$side eq "clock" ? [all_registers -clock_pins -clock clk_core]
                    : [all_registers -data_pins -clock clk_core]}]
    foreach pin $pins {
        if {[scope_of [get_full_name $pin]] eq $scope} {
            lappend found $pin
        }
    }
    return $found
}

# One path comes back for each path group (clk_core and asynchronous).
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set top_clocks [register_pins top clock]
set top_data [register_pins top data]
file delete $out_dir/boundary_paths.rpt
set derates [open $out_dir/boundary_derate.tsv w]
put_row $derates corner direction partition check slack_ns startpoint endpoint common_pin \
    launch_ns capture_ns launch_nominal_ns capture_nominal_ns reconvergence_ns \
    launch_uncommon_ns capture_uncommon_ns derate_cost_ns
foreach partition $partitions {
    set directions [list \
        out [register_pins $partition clock] $top_data \
        in $top_clocks [register_pins $partition data]]
    foreach {direction from to} $directions {
        foreach check {max min} {
            set path [worst_path [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 1]]
            if {$path eq ""} {
                error "no $check path $direction of $partition"
            }
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set end_clock [get_full_name [get_property $path endpoint_clock_pin]]
            set start_clock ""
            foreach pin [get_pins -of_objects [get_property [get_pins $start] instance]] {
                if {[info exists polarity([get_full_name $pin])]} {
                    set start_clock [get_full_name $pin]
                }
            }
            if {$start_clock eq ""} {
                error "the $check path $direction of $partition starts at $start, off the clock tree"
            }
            set common [common_pin $start_clock $end_clock]
            lassign [arrivals [get_pins $start_clock] $polarity($start_clock)] launch_early launch_late launch_mean
            lassign [arrivals [get_pins $end_clock] $polarity($end_clock)] capture_early capture_late capture_mean
            lassign [arrivals [get_pins $common] $polarity($common)] common_early common_late common_mean
            set credit [expr {$common_late - $common_early}]
            if {$check eq "max"} {
                set launch $launch_late
                set capture $capture_early
                set cost [expr {($launch - $capture - $credit) - ($launch_mean - $capture_mean)}]
            } else {
                set launch $launch_early
                set capture $capture_late
                set cost [expr {($capture - $launch - $credit) - ($capture_mean - $launch_mean)}]
            }
            put_row $derates $corner $direction $partition [expr {$check eq "max" ? "setup" : "hold"}] \
                [format %.4f [get_property $path slack]] $start $end $common \
                [format %.4f $launch] [format %.4f $capture] [format %.4f $launch_mean] \
                [format %.4f $capture_mean] [format %.4f $credit] \
                [format %.4f [expr {$launch_mean - $common_mean}]] \
                [format %.4f [expr {$capture_mean - $common_mean}]] [format %.4f $cost]
            report_checks -from [get_pins $start_clock] -to [get_pins $end] -path_delay $check \
                -format full_clock_expanded -digits 3 >> $out_dir/boundary_paths.rpt
        }
    }
}
close $derates
puts "clock tree $corner: [llength $cells] tree cells, [llength $pins] partition pins,\
 [llength $sinks] sinks written to $out_dir"
