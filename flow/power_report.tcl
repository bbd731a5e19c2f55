# Power of a final layout on the sign-off's activity, typical corner

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$::env(LEVEL)/setup.tcl

read_kit typ $macro_masters
read_db $::env(LAYOUT_DB)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The activity file sets every pin and port it names. A pin that it leaves
# out would fall back to the default activity and make the total quietly
# wrong, so the run fails on any. The layout tool gives the pins of the
# ungated clock tree the clock's own activity in place of the file's, which
# is accepted where the two agree.
namespace eval ::so {}

# The file calls the timer's own setters, whose rates are per second. The
# layout tool takes them per nanosecond through set_power_activity.
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin rate duty} {
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port rate duty} {
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
}

source $::env(ACTIVITY)

set pin_count 0
set clock_pins 0
set bad_pins 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    incr pin_count
    lassign [get_property $pin activity] rate duty source
    if {$source eq "user"} {
        continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {$source eq "clock" && [info exists ::so::activity($name)]} {
        lassign $::so::activity($name) file_rate file_duty
        if {abs($rate - $file_rate) <= 1e-3 * $file_rate && abs($duty - $file_duty) <= 0.01} {
            incr clock_pins
            continue
        }
    }
    incr bad_pins
    if {$bad_pins <= 20} {
        puts "Activity not from the file: [get_full_name $pin] $rate $duty $source"
    }
}
puts "Activity: $pin_count pins, [expr {$pin_count - $clock_pins - $bad_pins}] set from the file,\
$clock_pins from the clock as in the file, $bad_pins otherwise"
if {$bad_pins > 0} {
    error "$bad_pins pins lack the activity of $::env(ACTIVITY)"
}

report_power -digits 6 > $run_dir/report_power.txt

# Per-instance power, in the columns of the sign-off's table
set table [open $run_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts "Power: wrote $run_dir/report_power.txt and $run_dir/instances.tsv"
