# Bad SPEFs that must stop the corner extraction: no resistance unit, no
# capacitance unit, and one extracted net lost

source [file join [file dirname [info script]] .. .. flow common.tcl]
source $flow_dir/extract.tcl

set fault_dir $::env(OUT_DIR)
read_db $::env(ODB)

set channel [open $::env(SPEF)]
set nominal [read $channel]
close $channel

proc write_case {name text} {
    set spef $::fault_dir/$name.spef
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    return $spef
}

set cases {}
foreach unit {R_UNIT C_UNIT} {
    set text $nominal
    if {[regsub -line "^\\*$unit .*\$" $text {} text] != 1} {
        error "no $unit line in $::env(SPEF) to take out"
    }
    set spef [write_case no_$unit $text]
    if {[catch {write_scaled_spef $spef slow $fault_dir/no_$unit.slow.spef} message]} {
        puts "FAIL no $unit: $message"
        lappend cases no_$unit
    }
}

set first [string first "\n*D_NET " $nominal]
set next [string first "\n*D_NET " $nominal [expr {$first + 1}]]
set spef [write_case lost_net [string replace $nominal $first [expr {$next - 1}]]]
foreach fault [spef_missing_nets $spef] {
    puts "FAIL lost net: $fault"
    lappend cases lost_net
}

if {[llength $cases] != 3} {
    error "only [llength $cases] of 3 bad SPEFs stopped the extraction: $cases"
}
