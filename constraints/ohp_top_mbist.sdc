# ohp_top, memory BIST at the functional clock

# Port budgets (ns), the specification's (Sizes and margins)
set core_period  7.5
set apb_period   20.0
set setup_margin 0.25
set rx_input     3.0
set bus_input    4.1
set apb_input    9.0
set dsc_output   3.4
set sel_output   3.75
set bus_output   4.1
set apb_output   9.0
set test_input   [expr {$core_period / 2}]
set test_output  [expr {$core_period / 2}]
# The tester reads scan_out only while shifting. In this mode the chains'
# last registers still drive it across the die (port 3's to the west
# edge), so it keeps a bound with a small outside delay.
set scan_output  0.5

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup $setup_margin [get_clocks {clk_core pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]
set_max_transition -clock_path 0.15 [get_clocks {clk_core pclk}]

# Mode pins
# Functional resets: both reset synchronizers act, clamps follow port_enable
set_case_analysis 0 [get_ports test_mode]
# Flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# SRAM BIST ports selected
set_case_analysis 1 [get_ports mbist_en]

source [file join [file dirname [info script]] ohp_top_interfaces.sdc]

# Resets
# rst_core_n and presetn are asserted at any time and released through the
# reset synchronizers, so they get a bound of one core period in place of a
# clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# Asynchronous pins have no edge to hold against.
set_false_path -hold -from [get_ports {rst_core_n presetn}]
