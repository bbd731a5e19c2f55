# Parasitics of the flat die
# A driver without a net has no wire to annotate: the spare cells' outputs
# are left open.
proc check_annotation {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts $annotation
        error "unreadable annotation report"
    }
    set open_outputs 0
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [llength [get_nets -quiet -of_objects $pin]] == 0} {
            incr open_outputs
        } else {
            lappend missing $name
        }
    }
    puts "Wires: $open_outputs open outputs without a net, [llength $missing] drivers without wires, $partial partly without"
    if {[llength $missing] > 0 || $partial > 0 || $open_outputs + [llength $missing] != $unannotated + $partial} {
        puts $annotation
        error "wires are missing on some nets"
    }
}
