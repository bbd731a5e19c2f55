# ohp_port scan: every register becomes a scan register, clock gates take scan_en

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_port/setup.tcl
source $flow_dir/scan.tcl

open_stage 4_grid
set scan_enable [scan_enable_net]

# Registers
# A flop whose inverted output is used keeps it through the scan register
# with both outputs.
set plain_scan [[ord::get_db] findMaster $scan_register]
set both_outputs_scan [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_plain_register $inst]} {
        continue
    }
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
        set inst [replace_master $inst $both_outputs_scan]
    } else {
        set inst [replace_master $inst $plain_scan]
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

set gates [scan_clock_gates $scan_enable]
check_scan_registers
puts "Scan: $swapped registers swapped, $gates clock gates on scan_en"

lassign [design_area] cells macros
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "Utilization at the start: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
          [expr {100 * ($cells + $macros) / $core_area}] $cells $macros $core_area]

save_stage 5_scan
