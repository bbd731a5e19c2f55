# ohp_top clamp cells of the power intent in the final netlist

source [file join [file dirname [info script]] check_upf.tcl]

# Clamp cells
# Every load of a switched output must be a clamp cell of the strategy
# that covers the pin, with its other input on that strategy's enable.
# The enable is followed back through buffers and inverters to the gate
# that makes it. Each isolation signal must have a gate of its own, and
# the clamps to 0 and to 1 must reach it through inverter counts of
# opposite parity, because the clamps to 1 take the enable inverted.
proc enable_root {net} {
    set inversions 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list [$net getName] $inversions]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            return [list [$net getName] $inversions]
        }
        if {[string match sg13g2_inv* [$master getName]]} {
            incr inversions
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

proc is_diode {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return 0
        }
    }
    return 1
}

set crossings 0
set roots {}
set senses {}
set counts {}
foreach instance $switched_partitions {
    foreach iterm [[$block findInst $instance] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin $instance/[[$iterm getMTerm] getName]
        if {[dict exists $strategy_of $pin]} {
            set strategy [dict get $strategy_of $pin]
        } elseif {[dict exists $strategy_of $instance]} {
            set strategy [dict get $strategy_of $instance]
        } else {
            lappend faults "$pin is covered by no strategy"
            continue
        }
        set isolation [$block findIsolation $strategy]
        set cells [lmap master [$isolation getIsolationCells] { $master getName }]
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || ![$load isInputSignal] || [is_diode [$load getInst]]} {
                continue
            }
            incr crossings
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {$master ni $cells} {
                lappend faults "$pin drives [$cell getName] ($master), no clamp cell of $strategy"
                continue
            }
            set enable {}
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && $input ne $load} {
                    set enable $input
                }
            }
            lassign [enable_root [$enable getNet]] root inversions
            set signal [$isolation getIsolationSignal]
            set clamp [$isolation getClampValue]
            dict lappend roots $signal $root
            dict lappend senses "$signal $clamp" [expr {$inversions % 2}]
            dict incr counts "$strategy $master"
        }
    }
}
dict for {signal found} $roots {
    if {[llength [lsort -unique $found]] != 1} {
        lappend faults "$signal reaches its clamps from [llength [lsort -unique $found]] gates: [lsort -unique $found]"
    }
}
dict for {key found} $senses {
    lassign $key signal clamp
    if {[llength [lsort -unique $found]] != 1} {
        lappend faults "the clamps to $clamp of $signal reach it through odd and even inverter counts"
    }
}
foreach signal [dict keys $roots] {
    if {[dict exists $senses "$signal 0"] && [dict exists $senses "$signal 1"]
        && [lindex [dict get $senses "$signal 0"] 0] == [lindex [dict get $senses "$signal 1"] 0]} {
        lappend faults "the clamps to 0 and to 1 of $signal take their enable in the same sense"
    }
}
set all_roots {}
dict for {signal found} $roots {
    lappend all_roots {*}[lsort -unique $found]
}
if {[llength [lsort -unique $all_roots]] != [llength $all_roots]} {
    lappend faults "two isolation signals share one enable"
}
if {$crossings == 0} {
    lappend faults "no switched output reaches the top"
}
stop_on $faults "clamp cells"

puts "Clamps: $crossings output crossings, each on a clamp cell of its strategy"
dict for {key count} $counts {
    puts "Clamps: $key x $count"
}
dict for {signal found} $roots {
    puts "Clamps: $signal reaches its clamps from net [lindex $found 0]"
}
