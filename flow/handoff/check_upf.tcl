# ohp_top power intent against the final netlist

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl

read_kit slow $macro_masters
read_verilog $::env(NETLIST)
link_design $top_module
set block [ord::get_db_block]

# Read
# The reader keeps neither the strategies' elements nor the supply nets,
# and takes names that match nothing without a word, so the UPF commands
# are wrapped while the file runs and every name they get is kept.
set named {}
proc record {command args} {
    lappend ::named [list $command $args]
    uplevel 1 [list ::upf_read::$command {*}$args]
}
namespace eval ::upf_read {}
set wrapped {create_supply_net set_domain_supply_net create_power_domain set_isolation use_interface_cell}
foreach command $wrapped {
    rename ::$command ::upf_read::$command
    interp alias {} ::$command {} record $command
}
set failed [catch {read_upf -file $::env(UPF)} message]
foreach command $wrapped {
    interp alias {} ::$command {}
    rename ::upf_read::$command ::$command
}
if {$failed} {
    error "$::env(UPF) does not read: $message"
}

proc option {words name} {
    set at [lsearch -exact $words $name]
    return [expr {$at < 0 ? "" : [lindex $words $at+1]}]
}

set faults {}
set supply_nets {}
set elements {}
foreach entry $named {
    lassign $entry command words
    switch $command {
        create_supply_net {
            lappend supply_nets [lindex $words end]
        }
        set_domain_supply_net {
            foreach key {-primary_power_net -primary_ground_net} {
                if {[option $words $key] ni $supply_nets} {
                    lappend faults "[lindex $words end] takes [option $words $key], which is no supply net"
                }
            }
        }
        set_isolation {
            set strategy [lindex $words 0]
            foreach element [option $words -elements] {
                dict lappend elements $strategy $element
            }
        }
    }
}

# Domains
# Every element is an instance of the top, and the switched domain holds
# exactly the switched partitions of the layout.
set switched_elements {}
foreach domain [$block getPowerDomains] {
    foreach element [$domain getElements] {
        if {$element ne "." && [$block findInst $element] eq "NULL"} {
            lappend faults "[$domain getName] names $element, which is no instance of $top_module"
        }
    }
    if {"." ni [$domain getElements]} {
        set switched_elements [$domain getElements]
        if {[lsort [$domain getElements]] ne [lsort $switched_partitions]} {
            lappend faults "[$domain getName] holds [$domain getElements], the layout switches $switched_partitions"
        }
    }
}
stop_on $faults "power domains"

# Strategies
# Each element is a switched partition or one of its output pins, and
# each isolation signal is a signal of the top's RTL, whose name the
# netlist does not keep.
set channel [open $::env(TOP_RTL)]
set rtl [read $channel]
close $channel
set strategy_of {}
foreach isolation [$block getIsolations] {
    set strategy [$isolation getName]
    if {![dict exists $elements $strategy]} {
        lappend faults "$strategy names no elements"
        continue
    }
    foreach element [dict get $elements $strategy] {
        lassign [split $element /] instance pin
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || $instance ni $switched_elements} {
            lappend faults "$strategy names $element, outside the switched partitions"
        } elseif {$pin ne "" && [$inst findITerm $pin] eq "NULL"} {
            lappend faults "$strategy names $element, which is no pin of $instance"
        } else {
            dict set strategy_of $element $strategy
        }
    }
    set signal [$isolation getIsolationSignal]
    regsub {\[.*} $signal {} signal_name
    if {![regexp "logic\[^;\]*\\m$signal_name\\M" $rtl]} {
        lappend faults "$strategy is switched by $signal, which $::env(TOP_RTL) does not declare"
    }
    if {[$isolation getLocation] ne "parent" || [$isolation getAppliesTo] ne "outputs"} {
        lappend faults "$strategy is not on the outputs in the parent"
    }
    if {[llength [$isolation getIsolationCells]] == 0} {
        lappend faults "$strategy names no clamp cells"
    }
}
stop_on $faults "isolation strategies"
puts "UPF: [llength [$block getPowerDomains]] domains and [llength [$block getIsolations]] isolation strategies read, every name found"
