# ohp_top scan: every top register becomes a scan register, clock gates take scan_en

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ohp_top/setup.tcl
source $flow_dir/scan.tcl

# Registers are swapped before the power grid is built, because swaps of
# this kind have crashed on IHP once the grid exists.
open_stage 3_pins
set scan_enable [scan_enable_net]

# Registers
# Synthesis maps every top register to a flop with Q alone, so a used Q_N
# would need another scan cell and stops the flow instead.
set swapped 0
set inverted {}
set scan_master [[ord::get_db] findMaster $scan_register]
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_plain_register $inst]} {
        continue
    }
    set inverted_output [$inst findITerm Q_N]
    if {$inverted_output ne "NULL" && [$inverted_output getNet] ne "NULL"} {
        lappend inverted [$inst getName]
        continue
    }
    set inst [replace_master $inst $scan_master]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
stop_on $inverted "registers that use Q_N"
check_scan_registers

set gates [scan_clock_gates $scan_enable]
puts "Scan: $swapped registers swapped, $gates clock gates on scan_en"

save_stage 4_scan
