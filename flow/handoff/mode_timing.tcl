# One mode at one corner, timed on the hand-off views of one level

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
set role $::env(ROLE)
set views $::env(VIEWS)
set figures $::env(FIGURES)

# Design
# The session reads the kit, the netlist and wires of the level from the
# hand-off folder and, at the top, the partition's views from its
# ohp_port folder, named in PARTITION_LEF and PARTITION_LIB.
read_kit $corner $macro_masters
read_verilog $views/$top_module.v
link_design $top_module

proc read_wires {} {
    global views top_module corner
    read_spef $views/${top_module}_$corner.spef
}

# Constraints
# The project's mode files take their port delays from the clock arrivals,
# so the wires are read before them, and again after them because a load
# set later is timed wrongly until they are. The hand-off file is read
# with source refused, so that it can lean on no file outside it.
read_wires
if {$role eq "project"} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
} else {
    rename ::read_sdc ::plain_read_sdc
    proc ::read_sdc {file} {
        rename ::source ::sourcing_allowed
        proc ::source {args} {
            error "the hand-off SDC sources [lindex $args end]"
        }
        set failed [catch {uplevel #0 [list ::plain_read_sdc $file]} message]
        rename ::source {}
        rename ::sourcing_allowed ::source
        if {$failed} {
            error $message
        }
    }
    read_constraints $::env(SDC)
}
read_wires

# Wires on every net
# The partitions' st_s1 outputs drive nothing in the top, so a driver
# without loads may go without wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers.\n(.*)Found 0 partially unannotated drivers} $annotation -> drivers]} {
    puts $annotation
    error "wires are missing on parts of some nets"
}
set bare {}
foreach name $drivers {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend bare $name
    }
}
if {[llength $bare] > 0} {
    error "[llength $bare] loaded nets have no wires, such as the one from [lindex $bare 0]"
}

# Plain constraints
# Every port delay comes out against its clock with the reference pin that
# the project's procedures chose at this corner, so the file names no
# procedure and no variable.
if {$role eq "project"} {
    write_sdc -no_timestamp -digits 6 $::env(PLAIN_SDC)
}

# Figures
# Every endpoint with its worst setup and hold slack (INF where none), the
# timer's own list of unconstrained endpoints, and the worst pin of each
# design rule limit.
set channel [open $figures.tsv w]
puts $channel [format "# worst setup %.6f hold %.6f" [sta::worst_slack -max] [sta::worst_slack -min]]
puts $channel "endpoint\tsetup_ns\thold_ns"
foreach pin [sta::endpoints] {
    puts $channel [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
close $channel
check_setup -verbose -unconstrained_endpoints > $figures.unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -digits 4 > $figures.limits.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $figures.setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $figures.hold.rpt
puts [format "Mode timing: %s %s %s, %s constraints, worst setup %.3f ns, hold %.3f ns" \
          $top_module $::env(MODE) $corner $role [sta::worst_slack -max] [sta::worst_slack -min]]
