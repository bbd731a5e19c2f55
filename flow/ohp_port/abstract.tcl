# ohp_port views for the top: abstract and one corner's timing model

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl

# The placed database gives early views with estimated wires; the final
# one gives the routed views, with the tree built and wires extracted.
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_placed"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $run_dir}]
set routed [expr {$stage ne "8_placed"}]
file mkdir $view_dir
open_stage $stage $corner
set ::clock_tree_built $routed

# The timing model would count the ports' driving cell into every arc, and
# the top brings its own drivers, so set_driving_cell is passed over.
# scan_en and mbist_en are freed from their functional case analysis, so
# that the model keeps the checks of the top's shift and BIST modes.
read_constraints $::env(SDC) {set_driving_cell}
unset_case_analysis [get_ports {scan_en mbist_en}]

if {$routed} {
    set_propagated_clock [all_clocks]

    # Wires as the own checks and the timing ECO read them, so that the
    # views and flat timing see the same partition: the technology LEF's
    # vias, capacitance and resistance scaled by corner, and the metal fill
    # counted at the slow and typical corners and left out at the fast one
    # (specification, section Wires of the own checks).
    source $flow_dir/extract.tcl
    extract_by_corner $run_dir/views_$corner [list $corner]
    file copy -force $run_dir/views_$corner/$corner.spef $view_dir/${top_module}_$corner.spef
    read_spef $view_dir/${top_module}_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    $view_dir/${top_module}_$corner.lib

# Mode views
# The timer times two inputs of a gate that carry one signal as switching
# together, which shortens the early delay. With scan_en and mbist_en free,
# some gates read two signals where a mode's tied pins leave one: in the
# BIST mode, mbist_start and start (mbist_start and mbist_en) meet at the
# march engines' next-state gates, 26 ps faster at the fast corner flat
# than in the model. Each mode's scan_en and mbist_en are therefore tied as
# its SDC ties them and a model written for it, and its arcs join the view
# as parallel arcs where they differ. test_mode stays at 0: the shift
# mode's bypass of the reset release would put a recovery check 4.6 ns
# larger on rst_n in every mode.
proc mode_pin_values {sdc} {
    set values {}
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]} $line -> value port]} {
            dict set values $port $value
        }
    }
    close $channel
    if {[dict size $values] == 0} {
        error "no tied pins in $sdc"
    }
    return $values
}

set mode_views {}
foreach mode {func shift mbist} {
    set values [mode_pin_values [mode_constraints $mode]]
    foreach port {scan_en mbist_en} {
        if {[dict exists $values $port]} {
            set_case_analysis [dict get $values $port] [get_ports $port]
        } else {
            unset_case_analysis [get_ports $port]
        }
    }
    set mode_view $run_dir/views_${corner}_$mode.lib
    write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $mode_view
    lappend mode_views $mode=$mode_view
}

# Guard band
# The model's output slew leaves out the wire between the driving cell and
# the pin. Each clock-to-output arc gets parallel copies later and earlier,
# and each setup and hold check a larger copy, so that late and early
# paths both read the views at least as pessimistic as flat timing
# (check-views-timing). The guard is twice the views' largest optimism
# without it, over every pin, mode and corner of the layouts measured
# (2.0 ps), so that the next layout may move it by as much again
# (Integration notes, section Timing models).
set view_guard 0.004
puts [exec python3 $flow_dir/guard_views.py $view_dir/${top_module}_$corner.lib $view_guard {*}$mode_views]

# The abstract closes every layer that the partition uses over its whole
# area, so the top routes across it on TopMetal2 alone.
if {$corner eq $place_corner} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
}
