# Spare cells for metal-only ECOs, for both levels

set spare_prefix spare_

# One cluster
# Enough for a small state machine or a compare: two flops with reset and
# the gates around them.
set spare_mix {
    sg13g2_nand2_1 3
    sg13g2_nor2_1 3
    sg13g2_inv_1 1
    sg13g2_inv_2 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_buf_1 1
    sg13g2_buf_2 1
    sg13g2_dfrbp_1 2
}
set spare_share 0.01
set spare_tie_fanout 8

proc is_spare {inst} {
    return [expr {[string first $::spare_prefix [$inst getName]] == 0}]
}

proc plain_name {name} {
    return [string map {\\ "" / .} $name]
}

proc spare_gates_per_cluster {} {
    set gates 0
    foreach {master count} $::spare_mix {
        incr gates $count
    }
    return $gates
}

# Placed standard cells of the level's own function
proc function_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spare $inst] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [cell_centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A module's centroid can fall on a partition or an SRAM, so the cluster
# goes to the module's own cell nearest to it.
proc nearest_cell {insts point} {
    lassign $point px py
    set best ""
    set best_distance inf
    foreach inst $insts {
        lassign [cell_centre $inst] x y
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [cell_centre $best]
}

# Cluster centres: one on each module that focus names by label and
# instance prefix, then the rest spread over the core by farthest point
# among the centroids of a grid of bins.
proc spare_centres {focus cells count} {
    set by_module [dict create]
    foreach {label prefix} $focus {
        dict set by_module $label {}
    }
    foreach inst $cells {
        set name [plain_name [$inst getName]]
        foreach {label prefix} $focus {
            if {[string first $prefix $name] == 0} {
                dict lappend by_module $label $inst
                break
            }
        }
    }
    set centres {}
    foreach {label prefix} $focus {
        set insts [dict get $by_module $label]
        if {[llength $insts] == 0} {
            error "spare cells: no placed cell under $prefix"
        }
        lappend centres [list $label {*}[nearest_cell $insts [centre_of $insts]]] [llength $insts]
    }

    set core [[ord::get_db_block] getCoreArea]
    set bins [expr {max(2, int(ceil(sqrt(4.0 * $count))))}]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    set columns [expr {max(1, int(round($bins * sqrt($aspect))))}]
    set rows [expr {max(1, int(round($bins / sqrt($aspect))))}]
    set binned [dict create]
    foreach inst $cells {
        lassign [cell_centre $inst] x y
        set column [expr {min($columns - 1, int(($x - [$core xMin]) * $columns / [$core dx]))}]
        set row [expr {min($rows - 1, int(($y - [$core yMin]) * $rows / [$core dy]))}]
        dict lappend binned "$column $row" $inst
    }
    set candidates {}
    dict for {bin insts} $binned {
        if {[llength $insts] >= 50} {
            lappend candidates [nearest_cell $insts [centre_of $insts]]
        }
    }

    set chosen [lmap {centre size} $centres {lrange $centre 1 2}]
    set sprinkled 0
    while {[llength $chosen] < $count && [llength $candidates] > 0} {
        set best -1
        set best_distance -1
        set index 0
        foreach point $candidates {
            lassign $point x y
            set nearest inf
            foreach other $chosen {
                lassign $other ox oy
                set nearest [expr {min($nearest, hypot($x - $ox, $y - $oy))}]
            }
            if {$nearest > $best_distance} {
                set best $index
                set best_distance $nearest
            }
            incr index
        }
        set point [lindex $candidates $best]
        set candidates [lreplace $candidates $best $best]
        lappend chosen $point
        lappend centres [list area$sprinkled {*}$point] 0
        incr sprinkled
    }
    return $centres
}

proc create_spare {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrigin [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# One cluster at a centre. Its cells start in three rows around the
# centre, and the legalizer moves them into the free sites nearby. Every
# input is tied, low but for the flops' RESET_B, and outputs stay open.
proc add_spare_cluster {label x y} {
    global spare_prefix spare_mix spare_tie_fanout
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [dbu $::row_height]
    set gap [dbu [expr {2 * $::site_width}]]
    set x [expr {max([$core xMin] + [dbu 20], min([$core xMax] - [dbu 40], $x))}]
    set y [expr {max([$core yMin] + 2 * $row, min([$core yMax] - 2 * $row, $y))}]
    set widths [list 0 0 0]
    set gates {}
    set counts [dict create]
    foreach {master_name count} $spare_mix {
        set short [regsub {^sg13g2_(.*?)(_\d+)?$} $master_name {\1}]
        for {set k 0} {$k < $count} {incr k} {
            set index [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
            dict set counts $short [expr {$index + 1}]
            set line [expr {[llength $gates] % 3}]
            set inst [create_spare ${spare_prefix}${label}_${short}$index $master_name \
                          [expr {$x + [lindex $widths $line]}] [expr {$y + ($line - 1) * $row}]]
            lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth] + $gap}]
            lappend gates $inst
        }
    }

    set low {}
    set high {}
    foreach inst $gates {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq "RESET_B"} {
                lappend high [$inst findITerm RESET_B]
            } else {
                lappend low [$inst findITerm [$mterm getName]]
            }
        }
    }

    set ties {}
    foreach {kind pins master_name pin} [list lo $low sg13g2_tielo L_LO hi $high sg13g2_tiehi L_HI] {
        for {set k 0} {$k * $spare_tie_fanout < [llength $pins]} {incr k} {
            set line [expr {$k % 3}]
            set tie [create_spare ${spare_prefix}${label}_tie$kind$k $master_name \
                         [expr {$x - ($k / 3 + 1) * [dbu 2.4]}] [expr {$y + ($line - 1) * $row}]]
            set net [odb::dbNet_create $block ${spare_prefix}${label}_$kind$k]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $pins [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend ties $tie
        }
    }

    # Every spare but the flops is dont_touch from the start, so that repair
    # leaves it alone. A dont_touch flop stops the clock tree builder, so the
    # flops are only locked, like the rest, once they are legal.
    foreach inst [concat $gates $ties] {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    return [list $gates $ties]
}

# Adds every cluster of the level, after global placement and the scan
# stitch, so that no spare flop is on a chain. Returns the spare cells.
proc add_spares {focus} {
    set cells [function_cells]
    set per_cluster [spare_gates_per_cluster]
    set count [expr {max([llength $focus] / 2 + 1, int(round($::spare_share * [llength $cells] / $per_cluster)))}]
    set report [open $::run_dir/reports/spare_clusters.rpt w]
    puts $report [format "%-10s %9s %9s %7s" cluster x_um y_um module_cells]
    set spares {}
    set ties 0
    foreach {centre size} [spare_centres $focus $cells $count] {
        lassign $centre label x y
        lassign [add_spare_cluster $label $x $y] gates tie_cells
        lappend spares {*}$gates {*}$tie_cells
        incr ties [llength $tie_cells]
        puts $report [format "%-10s %9.1f %9.1f %7d" $label [microns $x] [microns $y] $size]
        puts [format "Spares: cluster %s at (%.1f, %.1f) um" $label [microns $x] [microns $y]]
    }
    close $report
    set gates [expr {[llength $spares] - $ties}]
    puts [format "Spares: %d cells in %d clusters and %d tie cells, %.2f%% of the %d function cells" \
              $gates $count $ties [expr {100.0 * $gates / [llength $cells]}] [llength $cells]]
    return $spares
}

# Spares are locked in place, and all but the flops are dont_touch with
# their tie nets. A DEF keeps neither flag (it reads back as FIRM and
# touchable), so a stage that starts from one calls this again.
proc keep_spares {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            $inst setPlacementStatus LOCKED
            if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
            incr count
        }
    }
    foreach net [$block getNets] {
        if {[string first $::spare_prefix [$net getName]] == 0} {
            $net setDoNotTouch 1
        }
    }
    return $count
}

# Once legal, spares are locked. The record is what the final stage
# compares against.
proc lock_spares {record} {
    keep_spares
    set channel [open $record w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            puts $channel [spare_state $inst]
        }
    }
    close $channel
}

proc spare_state {inst} {
    lassign [$inst getOrigin] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins [$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    set status [$inst getPlacementStatus]
    if {$status in {LOCKED FIRM}} {
        set status fixed
    }
    set keep [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]
    return [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                      $status $keep [lsort $pins]] \t]
}

# Every spare of the record must be there with its master, place,
# orientation, status and pins, every output open, and no other spare
# may have appeared.
proc spare_faults {record} {
    if {![file exists $record]} {
        return [list "no record $record"]
    }
    set block [ord::get_db_block]
    set channel [open $record]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set faults {}
    set names [dict create]
    foreach line $lines {
        set name [lindex [split $line \t] 0]
        dict set names $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        set state [spare_state $inst]
        if {$state ne $line} {
            lappend faults "$name changed: [join [lrange [split $state \t] 1 end] { }], was [join [lrange [split $line \t] 1 end] { }]"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1
                && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
                lappend faults "$name output [[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && ![dict exists $names [$inst getName]]} {
            lappend faults "[$inst getName] is not in the record"
        }
    }
    if {[dict size $names] == 0} {
        lappend faults "the record $record lists no spare"
    }
    return $faults
}

# Counts by master for the log, spares apart from the function's cells
proc report_spares {stage} {
    set masters [dict create]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            set master [$inst getMaster]
            dict incr masters [$master getName]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    set mix [lmap {name count} [lsort -stride 2 -index 0 $masters] {format "%s %d" [regsub ^sg13g2_ $name {}] $count}]
    set total [tcl::mathop::+ 0 {*}[dict values $masters]]
    puts [format "Spares: %s has %d spare cells, %.0f um2 (%s)" $stage $total $area [join $mix {, }]]
}
