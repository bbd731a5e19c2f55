# Scan registers and chains, for both levels

# The database swaps masters only between cells with the same pins, so
# each cell is made anew under its own name with its nets moved over.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set created [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$created findITerm $pin] connect $net
    }
    return $created
}

# Registers by their pins, so that any flop the synthesis picked is found
proc is_plain_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
                  && [$master findMTerm SCD] eq "NULL"}]
}

proc is_scan_register {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc scan_enable_net {} {
    set net [[ord::get_db_block] findNet scan_en]
    if {$net eq "NULL"} {
        error "no scan_en net"
    }
    return $net
}

# Spare flops come after the stitch and stay off the chains.
proc check_scan_registers {} {
    set remaining 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_plain_register $inst] && ![string match spare_* [$inst getName]]} {
            incr remaining
        }
    }
    if {$remaining > 0} {
        error "$remaining registers are still without scan"
    }
}

# A plain latch gate from synthesis becomes the scan one. Every gate's test
# enable must come from scan_en, directly or through buffers. Returns the
# number of gates.
proc scan_clock_gates {scan_enable} {
    set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
    set gates 0
    set stray {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {$name eq "sg13g2_lgcp_1"} {
            set inst [replace_master $inst $gate_master]
            [$inst findITerm SCE] connect $scan_enable
        } elseif {$name ne "sg13g2_slgcp_1"} {
            continue
        }
        incr gates
        set net [[$inst findITerm SCE] getNet]
        while {$net ne "NULL" && $net ne $scan_enable} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            lappend stray [$inst getName]
        }
    }
    stop_on [lmap name $stray {format "%s: SCE is not driven from scan_en" $name}] "clock gates"
    return $gates
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by {axis insts} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    set keyed [lmap inst $insts {list [lindex [inst_center $inst] $index] $inst}]
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc halves {insts} {
    set half [expr {[llength $insts] / 2}]
    return [list [lrange $insts 0 [expr {$half - 1}]] [lrange $insts $half end]]
}

# Registers in the order of a snake across bands about one register pitch
# deep. The bands are cut across axis (x or y), counted from its min or max
# end (origin), and walked from there or, with forwards 0, towards it. The
# walk turns at every band.
proc snake_order {insts axis origin forwards} {
    if {[llength $insts] == 0} {
        return {}
    }
    set xs [lmap inst $insts {lindex [inst_center $inst] 0}]
    set ys [lmap inst $insts {lindex [inst_center $inst] 1}]
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0)
                    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
    set band [expr {max(1.0, sqrt($area / [llength $insts]))}]
    set across [expr {$axis eq "x" ? 0 : 1}]
    set start [tcl::mathfunc::$origin {*}[lindex [list $xs $ys] $across]]
    set keyed {}
    foreach inst $insts {
        set center [inst_center $inst]
        set index [expr {int(abs([lindex $center $across] - $start) / $band)}]
        if {!$forwards} {
            set index [expr {-$index}]
        }
        set along [lindex $center [expr {1 - $across}]]
        lappend keyed [list $index [expr {($index % 2) ? -$along : $along}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on any register whose only load is another
# register's D, which is how the first stage of a synchronizer looks once
# flattened. Registers that already drive a port are kept off the ends as
# well.
proc may_end_chain {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[is_scan_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
            return 0
        }
    }
    return 1
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Stitches chain from scan_in through the SCD pins of the registers in
# order to scan_out. The last register that may end the chain, by the test
# may_end, is moved to the end first. Returns the order and the net that
# scan_out was on.
proc stitch_chain {chain order may_end} {
    set block [ord::get_db_block]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {[{*}$may_end [lindex $order $last]]} {
            break
        }
    }
    if {$last < 0} {
        error "chain $chain has no register that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm Q] connect $previous
        }
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    return [list $order $old]
}

