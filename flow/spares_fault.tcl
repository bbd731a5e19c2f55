# One spare cell moved by ten sites or removed, in a copy of a final database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/spares.tcl

open_stage 12_final
set channel [open $run_dir/spares.tsv]
set name [lindex [split [gets $channel] \t] 0]
close $channel
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
    error "no spare $name in the copy"
}

switch $::env(SPARE_FAULT) {
    move {
        lassign [$inst getOrigin] x y
        $inst setPlacementStatus PLACED
        $inst setOrigin [expr {$x + [dbu [expr {10 * $site_width}]]}] $y
        $inst setPlacementStatus LOCKED
    }
    remove {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
    }
    default {
        error "unknown fault $::env(SPARE_FAULT)"
    }
}
puts "Spares: fault $::env(SPARE_FAULT) on $name"
write_db $run_dir/12_final.odb
