# Synthesis of one level, run by the synthesis tool as a script
#
#   top=MODULE out=FOLDER sdc=FILE lib=FILE.. lef=FILE threads=N
#   [reset=PORT[@CLOCK]].. [param=NAME=VALUE].. [blackbox=MODULE].. rtl=FILE..

foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: '$word' is not KEY=VALUE"
    }
    dict lappend words $key $value
}
foreach key {reset param blackbox} {
    if {![dict exists $words $key]} { dict set words $key {} }
}
set top [dict get $words top]
set out [dict get $words out]
file mkdir $out

set_thread_count [dict get $words threads]

# Libraries, standard cells first because they set the units
foreach lib [dict get $words lib] {
    read_liberty $lib
}
read_lef [dict get $words lef]

# Cells kept out of synthesis
# Registers map to sg13g2_dfrbpq_1 alone, so that the layout's scan step can
# swap each one for sg13g2_sdfrbpq_1 without resizing. Latches, tri-states,
# delay cells and the scan cells themselves are not wanted in logic.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold}

# Clock gates
# Inferred gates are the plain sg13g2_lgcp_1, which the layout's scan step
# swaps for sg13g2_slgcp_1 with its test enable on scan_en. Enables of under
# 8 bits keep their multiplexer, to spare the clock tree many small leaves.
unset_dont_use sg13g2_lgcp_1
set_clock_gating -cells sg13g2_lgcp_1 -min_bits 8

# Registers
# Keep every register of the RTL under its own name and polarity, so that
# the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Reset inputs, each with the clock of its synchronizer where one is given
set resets {}
set reset_clocks {}
foreach reset [dict get $words reset] {
    lassign [split $reset @] port clock
    lappend resets $port
    if {$clock ne ""} {
        dict set reset_clocks $port $clock
    }
}
if {[llength $resets]} {
    set_reset_inputs $resets
}

# Sources
set options {}
foreach parameter [dict get $words param] {
    lappend options -parameter $parameter
}
foreach module [dict get $words blackbox] {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options [dict get $words rtl]
read_sdc -read_dir /opt/signoff [dict get $words sdc]

# Port budgets count from the registers' mean clock arrival, so the clock
# tree's depth must not be charged to the port paths as well.
set_clock_latency 0 [all_clocks]

# Asynchronous reset pins
# The constraints bound these pins by a delay limit alone, so synthesis
# takes them as untimed. Through the test-mode bypass, which synthesis
# builds and times whatever the case value on test_mode, such a pin reaches
# every clear, and an enable behind an untimed clear keeps its multiplexer
# rather than getting a clock gate. Synthesis therefore times the pin from
# the edge of its synchronizer's clock. Layout and sign-off read the
# constraints as written.
dict for {port clock} $reset_clocks {
    unset_path_exceptions -from [get_ports $port]
    set_input_delay -clock [get_clocks $clock] 0 [get_ports $port]
}

# Clock gates of the RTL stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
write_hints $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
