# ohp_port, memory BIST at the functional clock

# Port budgets (ns)
# At the die the receive words arrive 3.0 ns after the clock, and the top's
# input buffer and wire take 0.45 ns more. Inside the partition a word has
# 1.2 ns from its dsc register to the pin, a status, counter, event or read
# data bit 2.0 ns to its pin, and a cfg bit 2.25 ns from its pin.
set core_period   7.5
set setup_margin  0.25
set rx_input      [expr {3.0 + 0.45}]
set cfg_input     [expr {$core_period - $setup_margin - 2.25}]
set dsc_output    [expr {$core_period - $setup_margin - 1.2}]
set stream_output [expr {$core_period - $setup_margin - 2.0}]
set scan_input    $cfg_input
set scan_output   $stream_output

# Clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_max_transition -clock_path 0.15 [get_clocks clk_core]

# Mode pins
# Functional resets: rst_n goes through the release register
set_case_analysis 0 [get_ports test_mode]
# Flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# SRAM BIST ports selected
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] ohp_port_interfaces.sdc]
