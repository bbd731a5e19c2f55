# ohp_top, scan test at 20 MHz

# Port budgets (ns): the specification's functional ones (Sizes and
# margins), and 20 ns at the scan pins
set core_period  50.0
set apb_period   50.0
set setup_margin 0.25
set rx_input     3.0
set bus_input    4.1
set apb_input    9.0
set dsc_output   3.4
set sel_output   3.75
set bus_output   4.1
set apb_output   9.0
set test_input   20.0
set test_output  20.0
set scan_output  $test_output

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup $setup_margin [get_clocks {clk_core pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]
set_max_transition -clock_path 0.15 [get_clocks {clk_core pclk}]

# Mode pins
# Test mode: the reset synchronizers are bypassed and the clamps held open.
# scan_en stays free, so that shift paths and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]
# Scan and memory BIST never run together
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] ohp_top_interfaces.sdc]

# Resets, driven by the tester like the scan pins
set_input_delay {*}$core -max $test_input [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb -max $test_input [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]
