# Layout settings and procedures for both levels

set flow_dir [file normalize [file dirname [info script]]]
set run_dir $::env(RUN_DIR)
file mkdir $run_dir $run_dir/reports

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
} else {
    set_thread_count 4
}

# Kit
# Technology, cells and wire values come from the reference flow's copy of
# the kit, which the sign-off reads too; its via rules differ from the
# kit's own LEF. The SRAMs come from the kit.
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_dir $platform_dir/lib
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners by their Liberty suffix: cells, SRAMs
array set corner_suffix {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
}
set place_corner slow

# Routing
set signal_layers {Metal1 Metal5}
set site CoreSite
set row_height 3.78
set site_width 0.48

# The kit's own tracks miss the cell grid, so every signal layer gets
# 0.48 um across vertical wires and 0.42 um across horizontal ones.
proc make_signal_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_pitch 0.48 -x_offset 0.0 -y_pitch 0.42 -y_offset 0.0
    }
    make_tracks TopMetal1 -x_pitch 2.28 -x_offset 1.46 -y_pitch 2.28 -y_offset 1.46
    make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0
}

# The top also reads the partition's abstract and its view at the slow
# corner, which make names in PARTITION_LEF and PARTITION_LIB. With several
# corners each one gets its own Liberty, the partition's view included
# (the corner's name in place of "slow").
proc read_kit {corners macros} {
    global tech_lef cell_lef sram_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro [lsort -unique $macros] {
        read_lef $sram_dir/lef/$macro.lef
    }
    set partition [expr {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""}]
    if {$partition} {
        read_lef $::env(PARTITION_LEF)
    }
    set scope {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scope [list -corner $corner]
        }
        foreach library [corner_libraries $corner $macros] {
            read_liberty {*}$scope $library
        }
    }
}

# Liberty files of one corner
proc corner_libraries {corner macros} {
    global cell_lib_dir sram_dir corner_suffix
    lassign $corner_suffix($corner) cell_suffix sram_suffix
    set libraries [list $cell_lib_dir/sg13g2_stdcell_$cell_suffix.lib]
    foreach macro [lsort -unique $macros] {
        lappend libraries $sram_dir/lib/${macro}_$sram_suffix.lib
    }
    if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
        lappend libraries [string map [list _slow.lib _$corner.lib] $::env(PARTITION_LIB)]
    }
    return $libraries
}

# Wire capacitance by corner, the spread that the sign-off applies to the
# nominal extraction rules. A corner's SPEF is the nominal one with its
# capacitance unit scaled. Resistance stays nominal at every corner, as in
# the sign-off.
array set corner_capacitance {slow 1.12 fast 0.88 typ 1}

proc write_corner_spef {nominal corner spef} {
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    set unit "*C_UNIT $::corner_capacitance($corner) PF"
    if {[regsub -line {^\*C_UNIT 1 PF$} $text $unit text] != 1} {
        error "no capacitance unit line of 1 PF in $nominal"
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
}

# Via resistance per cut, by cut layer, from the technology LEF
proc lef_via_resistances {} {
    set resistances [dict create]
    set layer ""
    set channel [open $::tech_lef]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        } elseif {$line eq "END $layer"} {
            set layer ""
        }
    }
    close $channel
    if {[dict size $resistances] == 0} {
        error "no via resistance in $::tech_lef"
    }
    return $resistances
}

# Extraction as the sign-off does it
# The platform's setRC.tcl sets 2 ohm per cut on Via1 to Via4 for the
# estimates, and the database keeps that. The sign-off extracts with the
# technology LEF's 20 ohm, so the LEF's values are set again here. The
# sign-off also leaves the metal fill out, which adds 3% of wire
# capacitance at the top and 8% in the partition. Both changes stay in the
# session, so the stage must be saved before this runs. The nominal SPEF
# and one for each repair corner go into folder.
proc extract_as_signoff {folder} {
    global repair_corners
    set tech [ord::get_db_tech]
    set vias {}
    dict for {layer ohms} [lef_via_resistances] {
        [$tech findLayer $layer] setResistance $ohms
        lappend vias "$layer $ohms"
    }
    set fills [[ord::get_db_block] getFills]
    foreach fill $fills {
        odb::dbFill_destroy $fill
    }
    puts "Extraction: [llength $fills] fill shapes left out, ohm per via [join $vias {, }]"
    file mkdir $folder
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $folder/nominal.spef
    stop_on [spef_shortfall $folder/nominal.spef] "extraction"
    foreach corner $repair_corners {
        write_corner_spef $folder/nominal.spef $corner $folder/$corner.spef
    }
}

# A SPEF must hold every routed net with a load. The timer's annotation
# report leaves out nets driven by a port, so the nets are counted here.
proc spef_shortfall {spef} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr routed
        }
    }
    set channel [open $spef]
    set extracted [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
    if {$extracted < $routed} {
        return [list "$spef holds $extracted nets of $routed routed ones with a load"]
    }
    return {}
}

# Mode files, as the sign-off lists them: constraints/LEVEL_MODE.sdc beside
# the functional SDC that make names
proc mode_constraints {mode} {
    set sdc [file join [file dirname $::env(SDC)] ${::top_module}_$mode.sdc]
    if {![file exists $sdc]} {
        error "no constraints for mode $mode: $sdc"
    }
    return $sdc
}

# Constraints
#
# A query in the SDC that finds nothing is only a warning in the timer, so
# every get_* is wrapped while the file is read and an empty answer is
# counted. -quiet queries are left alone.
set empty_queries {}

proc counted_query {command args} {
    set found [uplevel 1 [list ::ohp_query::$command {*}$args]]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::empty_queries "$command $args"
    }
    return $found
}

proc skipped_command {args} {}

# Commands named in skip are passed over while the file is read.
proc read_constraints {sdc {skip {}}} {
    namespace eval ::ohp_query {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        rename ::$command ::ohp_query::$command
        interp alias {} ::$command {} counted_query $command
    }
    foreach command $skip {
        rename ::$command ::ohp_query::$command
        interp alias {} ::$command {} skipped_command
    }
    set failed [catch {uplevel #0 [list read_sdc $sdc]} message]
    foreach command [concat $queries $skip] {
        interp alias {} ::$command {}
        rename ::ohp_query::$command ::$command
    }
    if {$failed} {
        error "constraints $sdc: $message"
    }
    if {[llength $::empty_queries] > 0} {
        foreach query $::empty_queries {
            puts "Constraint matches nothing: $query"
        }
        error "[llength $::empty_queries] constraints in $sdc match nothing"
    }
    source $::platform_dir/setRC.tcl
    set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# The flow times the functional SDC with two mode pins freed, so that
# repair also sees the other modes' paths at the functional clock. scan_en
# brings in the shift paths for hold repair, and its own setup belongs to
# the shift mode, so only that side is cut. mbist_en brings in the BIST
# paths. It is constant in every mode, so its own paths are cut.
proc free_mode_pins {} {
    unset_case_analysis [get_ports {scan_en mbist_en}]
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -from [get_ports mbist_en]
}

# Unclocked registers, unconstrained endpoints, loops and stray generated
# clocks stop the flow. Missing port delays are left to the SDC's owner.
proc check_constraints {stage} {
    set report $::run_dir/reports/$stage.check_setup.rpt
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp -line {^Warning: There (is|are) \d+} $text]} {
        puts $text
        error "$stage: constraints leave registers or endpoints untimed, see $report"
    }
}

# Supplies
# A switched partition's rule comes first: global_connect leaves a pin that
# is already on a net, so the general VDD rule passes it over.
proc add_supply_connections {switched_partitions} {
    foreach name $switched_partitions {
        add_global_connection -net VDD_SW -inst_pattern "^$name\$" -pin_pattern {^VDD$} -power
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
}

# Stages
proc open_stage {stage {corners slow}} {
    global run_dir
    read_kit $corners $::macro_masters
    read_db $run_dir/$stage.odb
    set_routing_layers -signal [join $::signal_layers -]
}

proc save_stage {stage} {
    global run_dir
    write_db $run_dir/$stage.odb
    write_def $run_dir/$stage.def
}

# After the clock tree a stage opens at the repair corners, and the port
# delays count from the tree's mean arrival.
proc open_clocked_stage {stage} {
    open_stage $stage $::repair_corners
    set ::clock_tree_built 1
    read_flow_constraints
}

# A stage that ends a part of the flow also leaves its netlist, and its DEF
# under the name that make and the checks read
proc save_result {stage name} {
    global run_dir
    save_stage $stage
    write_verilog $run_dir/$name.v
    file copy -force $run_dir/$stage.def $run_dir/$name.def
}

# Reports
proc report_placed_timing {stage} {
    global run_dir
    set report $run_dir/reports/$stage.timing.rpt
    estimate_parasitics -placement
    report_worst_slack -max -digits 3 > $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 >> $report
    puts [format "%s: worst setup slack %.3f ns, total negative slack %.3f ns" $stage \
              [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Worst setup paths as tables of start and end points, for the RTL owners:
# all endpoints first, then register to register alone
proc report_worst_paths {stage count {scene {}}} {
    set report $::run_dir/reports/$stage.worst_paths.rpt
    set scope [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set channel [open $report w]
    set sections [list "all endpoints" {} "register to register" \
                      [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
    foreach {title options} $sections {
        puts $channel "$title"
        puts $channel [format "%8s  %5s  %-60s  %s" slack_ns cells startpoint endpoint]
        foreach path [find_timing_paths -path_delay max {*}$scope {*}$options -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
            puts $channel [format "%8.3f  %5d  %-60s  %s" [get_property $path slack] \
                               [expr {([llength [get_property $path points]] - 1) / 2}] \
                               [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
        }
        puts $channel ""
    }
    close $channel
    set channel [open $report]
    puts [read $channel]
    close $channel
}

# Both corners' slack, skew and latency, then the worst paths and the
# design rule violators
proc report_stage_timing {stage} {
    global run_dir repair_corners
    set report $run_dir/reports/$stage.timing.rpt
    set channel [open $report w]
    foreach corner $repair_corners {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        set line [format "%s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" \
                      $stage $corner $setup $hold]
        puts $line
        puts $channel $line
    }
    set total [format "%s: total negative setup slack %.3f ns, hold %.3f ns" $stage \
                   [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
    puts $total
    puts $channel $total
    close $channel
    report_tns -max -digits 3 >> $report
    foreach corner $repair_corners {
        report_clock_skew -scenes $corner -digits 3 >> $report
        report_clock_latency -scenes $corner -digits 3 >> $report
    }
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Final timing as the sign-off reads it: every mode by its own SDC at each
# repair corner, on the SPEFs of extract_as_signoff. Each mode and corner
# is a scene. Every scene must exist, with its wires, before the SDCs are
# read, because they take port references from clock arrivals. The stage
# is opened at the place corner alone, whose scene the first one replaces.
proc report_signoff_timing {stage folder modes} {
    global run_dir repair_corners place_corner
    foreach corner $repair_corners {
        if {$corner ne $place_corner} {
            foreach library [corner_libraries $corner $::macro_masters] {
                read_liberty $library
            }
        }
        read_spef -name ${corner}_wires $folder/$corner.spef
    }
    set scenes {}
    foreach mode $modes {
        set_mode $mode
        foreach corner $repair_corners {
            define_scene ${mode}_$corner -mode $mode \
                -liberty [corner_libraries $corner $::macro_masters] -spef ${corner}_wires
            lappend scenes [list $mode $corner]
        }
    }
    set ::clock_tree_built 1
    foreach mode $modes {
        set_mode $mode
        read_constraints [mode_constraints $mode]
        stop_on [unwired_loaded_nets] "$stage $mode wires"
    }

    set report $run_dir/reports/$stage.timing.rpt
    set channel [open $report w]
    foreach scene $scenes {
        lassign $scene mode corner
        set line [format "%s %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $mode $corner \
                      [sta::worst_slack -max -scene ${mode}_$corner] [sta::worst_slack -min -scene ${mode}_$corner]]
        puts $line
        puts $channel $line
    }
    close $channel
    foreach scene $scenes {
        lassign $scene mode corner
        set channel [open $report a]
        puts $channel "\n$mode mode, $corner corner"
        close $channel
        report_checks -path_delay max -scenes ${mode}_$corner -group_path_count 3 -endpoint_path_count 1 \
            -fields {fanout capacitance slew} -digits 3 >> $report
        report_checks -path_delay min -scenes ${mode}_$corner -group_path_count 3 -endpoint_path_count 1 \
            -fields {fanout capacitance slew} -digits 3 >> $report
    }

    # Endpoint slacks, for comparing path by path with the sign-off
    set channel [open $run_dir/reports/$stage.slack.tsv w]
    puts $channel [join {mode corner side endpoint startpoint slack_ns} \t]
    foreach scene $scenes {
        lassign $scene mode corner
        foreach side {max min} {
            foreach path [find_timing_paths -path_delay $side -scenes ${mode}_$corner -group_path_count 500 \
                              -endpoint_path_count 1 -sort_by_slack] {
                puts $channel [join [list $mode $corner $side [get_full_name [get_property $path endpoint]] \
                                         [get_full_name [get_property $path startpoint]] \
                                         [format %.4f [get_property $path slack]]] \t]
            }
        }
    }
    close $channel
    report_worst_paths $stage 20 [lindex $modes 0]_$place_corner
}

# Drivers of loaded nets that the timer has no wires for. A driver whose
# net has no load (a partition output that the top leaves open) may go
# without.
proc unwired_loaded_nets {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> drivers partial]} {
        puts $annotation
        error "no annotation report"
    }
    set faults {}
    if {$partial > 0} {
        lappend faults "$partial drivers have wires on part of their net"
    }
    foreach name $drivers {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            lappend faults "the net from $name has no wires"
        }
    }
    return $faults
}

# Rising clk_core arrival at a pin, midway between early and late
proc rising_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk_core arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# An SRAM hangs its clock pins on a leaf of the register tree. The SRAM read
# path and the hold into the SRAMs count on that, so a pin further than the
# skew bound from the registers' mean arrival is a fault.
proc sram_clock_faults {inst corner mean max_skew} {
    set faults {}
    foreach name {A_CLK A_BIST_CLK} {
        set pin [get_pins [$inst getName]/$name]
        set arrival [rising_arrival $pin $corner]
        puts [format "Clock: %s %s at %.3f ns, registers' mean %.3f ns" \
                  [get_full_name $pin] $corner $arrival $mean]
        if {abs($arrival - $mean) > $max_skew} {
            lappend faults [format "%s is %.3f ns from the mean at %s" \
                                [get_full_name $pin] [expr {$arrival - $mean}] $corner]
        }
    }
    return $faults
}

# Clock tree nets, from each clock's source through buffers, inverters and
# clock gates down to the registers, SRAMs and partitions
proc clock_tree_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [get_nets -of_objects $source]
        }
    }
    set tree [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set name [get_full_name $net]
        if {[dict exists $tree $name]} continue
        dict set tree $name $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_property $pin instance]
            if {[get_property $inst is_macro] || [ends_clock_tree $inst]} continue
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] > 0} {
                    lappend nets $next
                }
            }
        }
    }
    return [dict values $tree]
}

# A register ends the tree, a clock gate does not
proc ends_clock_tree {inst} {
    if {[string match *lgcp* [get_property $inst ref_name]]} {
        return 0
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return 1
        }
    }
    return 0
}

# Clock wires for sizing the tree
# The placement estimate has no via resistance, no metal fill and no corner
# scaling, which the timing ECO's extraction all counts. With factors
# {capacitance resistance} the slow corner's estimate is written out,
# scaled by them and read back, so that the tree's drivers are judged on
# about the wires that the ECO will read.
proc estimate_clock_wires {factors} {
    if {[llength $factors] == 0} {
        estimate_parasitics -placement
        return
    }
    lassign $factors capacitance resistance
    set folder $::run_dir/clock_wires
    file mkdir $folder
    estimate_parasitics -placement -spef_file $folder/estimate.spef
    set channel [open $folder/estimate_slow.spef]
    set text [read $channel]
    close $channel
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance PF" text] != 1
        || [regsub -line {^\*R_UNIT 1 OHM$} $text "*R_UNIT $resistance OHM" text] != 1} {
        error "no unit lines of 1 PF and 1 OHM in $folder/estimate_slow.spef"
    }
    set channel [open $folder/scaled_slow.spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner slow $folder/scaled_slow.spef
}

# A tree cell whose net passes the slew aim is swapped for the next size of
# the same cell, until none passes. The tree builder leaves such nets where
# its cells stand far apart, and in the top's delay chains of size 1 and 2
# cells. A net that a port, a clock gate or a size 16 cell drives has no
# larger driver and is only reported. The wire factors are those of
# estimate_clock_wires, and the plain estimate is restored at the end.
proc upsize_clock_drivers {aim {wire_factors {}}} {
    set left [size_clock_drivers $aim $wire_factors]
    if {[llength $left] > 0} {
        set added [split_clock_nets $left]
        puts "Clock: $added tree cells added on nets that no size mends"
        if {$added > 0} {
            set left [size_clock_drivers $aim $wire_factors]
        }
    }
    detailed_placement
    if {[llength $wire_factors] > 0} {
        estimate_parasitics -placement
    }
    foreach entry $left {
        lassign $entry net cell worst
        puts [format "Clock: net %s (%s) at %.3f ns stays over %s ns" [get_full_name $net] $cell $worst $aim]
    }
}

# Rounds of upsizing and moving; returns the nets left over the aim as
# {net cell worst}
proc size_clock_drivers {aim wire_factors} {
    set sizes {1 2 4 8 16}
    set moved {}
    for {set round 1} {$round <= 5} {incr round} {
        estimate_clock_wires $wire_factors
        set resized 0
        set left {}
        foreach net [clock_tree_nets] {
            set worst 0.0
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {$worst <= $aim} continue
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set cell [expr {[llength $driver] == 1 ? [get_property [get_property $driver instance] ref_name] : "port"}]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $cell -> family size] && $size < 16} {
                set larger ${family}_[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
                replace_cell [get_full_name [get_property $driver instance]] $larger
                incr resized
            } elseif {[string match *gcp* $cell] && [llength $loads] == 1 && $net ni $moved
                      && [regexp {^sg13g2_(?:buf|inv)_} [get_property [get_property $loads instance] ref_name]]} {
                # A clock gate has one size, so the tree cell behind it is
                # moved beside it and the gate drives a pin, not a wire. A
                # gate 80 um from its buf_8 read 146 ps on the timing ECO's
                # wires.
                set block [ord::get_db_block]
                set gate [$block findInst [get_full_name [get_property $driver instance]]]
                set buffer [$block findInst [get_full_name [get_property $loads instance]]]
                lassign [$gate getLocation] x y
                $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
                lappend moved $net
                incr resized
            } else {
                lappend left [list $net $cell $worst]
            }
        }
        puts "Clock: round $round, $resized tree cells upsized or moved for a slew of $aim ns"
        if {$resized == 0} {
            break
        }
    }
    return $left
}

# Nets that no size mends get a stage more. A clock gate has one size and
# drives at most about 20 fF at 150 ps, so a buf_2 goes between it and a
# larger tree cell (an inv_8 behind a gate read 155 ps). A size 16 driver
# gets a buf_16 halfway to each load over 250 um away, on every such load
# of the net alike, so that its branches stay balanced (an inv_16 driving
# two inv_16 380 and 570 um away read 166 ps).
proc split_clock_nets {left} {
    set block [ord::get_db_block]
    set added 0
    foreach entry $left {
        lassign $entry net cell worst
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set source [$block findInst [get_full_name [get_property $driver instance]]]
        lassign [$source getLocation] x y
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[string match *gcp* $cell]} {
            insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_2 \
                -location [list [microns [expr {$x + [[$source getMaster] getWidth]}]] [microns $y]] \
                -buffer_name clock_gate_stage -net_name clock_gate_stage
            incr added
        } elseif {[regexp {_16$} $cell]} {
            foreach pin $loads {
                set load [$block findInst [get_full_name [get_property $pin instance]]]
                lassign [$load getLocation] load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) > [dbu 250.0]} {
                    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_16 \
                        -location [list [microns [expr {($x + $load_x) / 2}]] [microns [expr {($y + $load_y) / 2}]]] \
                        -buffer_name clock_trunk_stage -net_name clock_trunk_stage
                    incr added
                }
            }
        }
    }
    return $added
}

# Stage bodies that both levels run alike

# Buffering and legal placement. scan_en is held at 0 in the functional
# mode, and without -case_ports its loads (5,000 in a partition) would stay
# on one unbuffered net.
proc buffer_and_legalize {stage supply_nets} {
    estimate_parasitics -placement
    repair_design -case_ports
    detailed_placement
    check_placement
    global_connect

    report_placed_timing $stage
    report_worst_paths $stage 20
    stop_on [check_macros] "macro placement"
    stop_on [check_supplies $supply_nets] "supply connections"
}

# The margins need names of their own, because every read of an SDC sets
# a global setup_margin of 0.25 ns.
proc repair_setup_and_hold {} {
    global repair_setup_margin repair_hold_margin
    repair_design
    repair_timing -setup -setup_margin $repair_setup_margin
    repair_timing -hold -hold_margin $repair_hold_margin
    detailed_placement
}

# Once the tree is built, port delays count from its mean arrival. Setup
# and hold are then repaired at both corners. The repair's legalization
# moves tree cells too, which added up to 17 ps of slew on a top net, so
# the tree's drivers are sized to the slew aim once more after it.
proc repair_on_clock_tree {stage supply_nets tree_slew {wire_factors {}}} {
    set ::clock_tree_built 1
    read_flow_constraints
    estimate_parasitics -placement
    report_stage_timing ${stage}_built

    repair_setup_and_hold
    upsize_clock_drivers $tree_slew $wire_factors
    check_placement
    global_connect

    estimate_parasitics -placement
    report_stage_timing $stage
    stop_on [check_supplies $supply_nets] "supply connections"
    stop_on [check_port_buffers] "port buffers"
}

# Global route, then repair and antenna diodes on the routes. The guides
# are kept for the detailed route.
proc route_globally {stage} {
    global run_dir
    global_route -congestion_report_file $run_dir/reports/$stage.congestion.rpt
    estimate_parasitics -global_routing
    report_stage_timing ${stage}_first

    global_route -start_incremental
    repair_setup_and_hold
    global_route -end_incremental
    check_placement

    repair_antennas sg13g2_antennanp -diode_only -ratio_margin 10
    check_placement
    global_connect
    check_antennas -report_file $run_dir/reports/$stage.antenna.rpt

    estimate_parasitics -global_routing
    report_stage_timing $stage
    write_guides $run_dir/$stage.guide
}

proc route_details {guides stage} {
    global run_dir signal_layers
    read_guides $guides
    lassign $signal_layers bottom_layer top_layer
    detailed_route -output_drc $run_dir/reports/$stage.drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    check_antennas -report_file $run_dir/reports/$stage.antenna.rpt
}

# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b)
# in the DRC deck.
proc fill_and_check {stage supply_nets} {
    global run_dir
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    drt::check_drc -output_file $run_dir/reports/$stage.drc.rpt
    stop_on [check_macros] "macro placement"
    stop_on [check_supplies $supply_nets] "supply connections"
    stop_on [check_port_buffers] "port buffers"
}

proc design_area {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Macros must be fixed, inside the core, on the manufacturing grid and on
# the cell grid, and clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % [dbu $::site_width]
            || ([$box yMin] - [$core yMin]) % [dbu $::row_height]} {
            lappend faults "$name is off the cell grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

# Every supply pin of every instance must be on a supply net, and each
# net must reach its pins through the grid.
proc check_supplies {nets} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net -error_file $::run_dir/reports/grid_$net.rpt} message]} {
            lappend faults "grid of $net: $message"
        }
    }
    return $faults
}

# Sign-off wants a buffer between every switching port and the logic or,
# at the top, a partition pin. test_mode and mbist_en are held by case
# analysis in every mode, and pins without timing arcs (antenna diodes)
# don't count.
proc check_port_buffers {} {
    set faults {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {test_mode mbist_en}} {
            continue
        }
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL" || [llength [$cell timing_arc_sets]] == 0} {
                continue
            }
            if {![$cell is_buffer] && ![$cell is_inverter]} {
                lappend faults "$name meets [get_full_name $pin] ([get_name $cell])"
            }
        }
    }
    return $faults
}

# Pins
# Port names that match any of the patterns, in dictionary order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

proc unplaced_pins {} {
    set unplaced {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend unplaced [$bterm getName]
        }
    }
    return $unplaced
}

proc stop_on {faults what} {
    if {[llength $faults] > 0} {
        foreach fault $faults {
            puts "$what: $fault"
        }
        error "[llength $faults] faults in $what"
    }
}
