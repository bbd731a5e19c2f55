# ohp_port, scan test at 20 MHz

# Port budgets (ns)
# The functional budgets stay as they are. The scan pins have 20 ns at the
# die, and the top's wires take up to 5 ns more.
set core_period   50.0
set setup_margin  0.25
set rx_input      [expr {3.0 + 0.45}]
set cfg_input     [expr {7.5 - $setup_margin - 2.25}]
set dsc_output    [expr {7.5 - $setup_margin - 1.2}]
set stream_output [expr {7.5 - $setup_margin - 2.0}]
set scan_input    25.0
set scan_output   25.0

# Clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_max_transition -clock_path 0.15 [get_clocks clk_core]

# Mode pins
# Test mode: rst_n bypasses the release register. scan_en stays free, so
# that shift paths and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]
# Scan and memory BIST never run together
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] ohp_port_interfaces.sdc]
