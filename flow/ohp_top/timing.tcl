# ohp_top timing set-up for the stages after placement

set repair_corners {slow fast}

# Modes of the sign-off, the first one the functional mode
set signoff_modes {func shift mbist}

# Slew is held to 0.6 ns in the flow alone, where the library allows 2.5.
# Long band nets driven by small buffers at over 1 ns of slew met by 0.13 ns
# on the flow's extraction and missed by 0.59 ns at sign-off, which scales
# capacitance by 1.12 at the slow corner.
set flow_max_slew 0.6

proc read_flow_constraints {} {
    unset -nocomplain ::sdc_port_budgets
    read_constraints $::env(SDC)
    free_mode_pins
    set_max_transition $::flow_max_slew [current_design]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        add_die_port_budgets
    }
}

# Port budgets as the die reads them
# The SDC counts port budgets from the top's register nearest the mean
# arrival, and flat timing from the die's, which lies in a partition. That
# register is clocked earlier than the top's, and its clock path leaves
# theirs near the root, so a top path to an output gets less reconvergence
# credit. Each clk_core output therefore also gets its setup budget from
# each partition's clock pin plus the view's shortest clock tree path at
# the pin's slew, which lies close to the partition's mean early register
# arrival, and the earliest partition binds. Each clk_core input's hold
# budget moves as much earlier as that partition lies ahead of the SDC's
# reference at the fast corner. One figure serves both corners, and at the
# corner that does not bind it only tightens. The budgets follow the
# wires, so the timing ECO sets them again once it has read its extraction.
proc view_clock_tree_path {library kind slew} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
        error "no $kind clock tree path in $library"
    }
    if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews]} {
        error "no template $template in $library"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set at 1} {$at < [llength $slews] - 1 && $slew > [lindex $slews $at]} {incr at} {}
    set low [lindex $slews $at-1]
    set high [lindex $slews $at]
    set fraction [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $values $at-1] + $fraction * ([lindex $values $at] - [lindex $values $at-1])}]
}

proc early_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):} $text -> early]} {
        error "no rising clk_core arrival at [get_full_name $pin]"
    }
    return $early
}

# The SDC's clk_core budgets, read back once after each read of the SDC:
# outputs' setup budgets and inputs' hold budgets with their reference pins
proc sdc_port_budgets {} {
    if {[info exists ::sdc_port_budgets]} {
        return $::sdc_port_budgets
    }
    set sdc $::run_dir/reports/flow_constraints.sdc
    write_sdc -no_timestamp -digits 6 $sdc
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set budgets {output {} input {}}
    foreach line $lines {
        if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{clk_core\}\] -max .*\[get_ports \{(.+)\}\]$} $line -> delay port]} {
            dict set budgets output $port $delay
        } elseif {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{clk_core\}\] -min .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> delay reference port]} {
            dict set budgets input $port [list $delay $reference]
        }
    }
    if {[dict size [dict get $budgets output]] == 0 || [dict size [dict get $budgets input]] == 0} {
        error "no clk_core output or input budget found in $sdc"
    }
    set ::sdc_port_budgets $budgets
    return $budgets
}

proc add_die_port_budgets {} {
    set budgets [sdc_port_budgets]
    set fast_library [string map {_slow.lib _fast.lib} $::env(PARTITION_LIB)]
    set earliest {}
    foreach partition $::partitions {
        set pin [get_pins $partition/clk_core]
        set latency [view_clock_tree_path $::env(PARTITION_LIB) min [get_property $pin slew_max_rise]]
        dict for {port delay} [dict get $budgets output] {
            set_output_delay [expr {$delay - $latency}] -clock clk_core -max -add_delay \
                -reference_pin $pin [get_ports $port]
        }
        set fast_latency [view_clock_tree_path $fast_library min [get_property $pin slew_max_rise]]
        lappend earliest [expr {[early_arrival $pin fast] + $fast_latency}]
    }
    set earliest [tcl::mathfunc::min {*}$earliest]

    set moved 0
    set lead 0.0
    dict for {port entry} [dict get $budgets input] {
        lassign $entry delay reference
        set lead [expr {[early_arrival [get_pins $reference] fast] - $earliest}]
        if {$lead > 0} {
            set_input_delay [expr {$delay - $lead}] -clock clk_core -min -add_delay \
                -reference_pin [get_pins $reference] [get_ports $port]
            incr moved
        }
    }
    puts [format "Constraints: %d output budgets also from the partitions' clock pins, %d input hold budgets %.3f ns earlier" \
              [dict size [dict get $budgets output]] $moved $lead]
}

# Hold is repaired with 0.1 ns in hand, which the SRAMs' inputs need on
# this kit.
set repair_setup_margin 0.05
set repair_hold_margin 0.1
