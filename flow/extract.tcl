# Wires for the timing ECO and the own layout checks
#
# Each corner reads the wires the more pessimistic way for what binds
# there. Vias take the technology LEF's resistance, as the sign-off's do,
# and capacitance and resistance are both scaled by the factors of the
# kit's max and min rule sets against its nominal set. Setup and clock
# slew bind at the slow corner, which counts the final stage's metal fill:
# the fill cost a partition path 0.21 ns that the sign-off's extraction,
# without it, did not show. Hold binds at the fast corner, where the fill's
# capacitance helps, so that corner leaves it out. The typical corner
# counts the fill at nominal wires.
array set corner_resistance {slow 1.17 fast 0.83 typ 1}
array set corner_fill {slow 1 fast 0 typ 1}

proc write_scaled_spef {nominal corner spef} {
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach {unit factor base} [list C_UNIT $::corner_capacitance($corner) PF R_UNIT $::corner_resistance($corner) OHM] {
        if {[regsub -line "^\\*$unit 1 $base\$" $text "*$unit $factor $base" text] != 1} {
            error "no $unit line of 1 $base in $nominal"
        }
    }
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
}

# The fill of a final database is taken out for the first extraction and
# put in again by the same rules for the second, which must give the final
# stage's shape count. The changes stay in the session, so a session that
# has extracted must not save the database. The corner SPEFs go into
# folder as CORNER.spef.
proc extract_by_corner {folder corners} {
    set tech [ord::get_db_tech]
    set vias {}
    dict for {layer ohms} [lef_via_resistances] {
        [$tech findLayer $layer] setResistance $ohms
        lappend vias "$layer $ohms"
    }
    puts "Extraction: ohm per via [join $vias {, }]"
    set block [ord::get_db_block]
    set final_fills [llength [$block getFills]]
    foreach shape [$block getFills] {
        odb::dbFill_destroy $shape
    }
    if {$final_fills > 0} {
        puts "Extraction: $final_fills fill shapes of the final stage taken out"
    }
    file mkdir $folder
    foreach fill {0 1} {
        if {$fill} {
            density_fill -rules $::flow_dir/$::top_module/metal_fill.json
            set fills [llength [$block getFills]]
            if {$final_fills > 0 && $fills != $final_fills} {
                error "the fill put in again has $fills shapes, the final stage's $final_fills"
            }
        }
        set nominal $folder/nominal_fill$fill.spef
        puts "Extraction: [llength [$block getFills]] fill shapes counted"
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        write_spef $nominal
        stop_on [spef_shortfall $nominal] "extraction"
        stop_on [spef_missing_nets $nominal] "extraction"
        foreach corner $corners {
            if {$::corner_fill($corner) == $fill} {
                write_scaled_spef $nominal $corner $folder/$corner.spef
            }
        }
    }
}

# Every routed net with a load must have a D_NET of its own. The count in
# spef_shortfall alone passes a SPEF that lost a few nets, because the
# extractor also writes unloaded nets.
proc spef_missing_nets {spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set start [string first "\n*NAME_MAP" $text]
    if {$start < 0 || ![regexp -line -indices -start [expr {$start + 10}] {^\*[A-Z]} $text end]} {
        return [list "$spef has no name map"]
    }
    set map [string range $text $start [lindex $end 0]]
    set names [dict create]
    foreach {-> id name} [regexp -all -line -inline {^\*(\d+) (\S+)$} $map] {
        dict set names $id [string map {\\ {}} $name]
    }
    set extracted [dict create]
    foreach {-> id} [regexp -all -line -inline {^\*D_NET \*(\d+) } $text] {
        if {[dict exists $names $id]} {
            dict set extracted [dict get $names $id] 1
        }
    }
    set missing {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set name [string map {\\ {}} [$net getName]]
        if {![dict exists $extracted $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        return [list "$spef has no D_NET for [llength $missing] routed nets with a load, [join [lrange $missing 0 4] {, }]"]
    }
    return {}
}
