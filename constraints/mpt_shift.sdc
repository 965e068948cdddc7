# mpt scan shift mode

set core_period 40.0
set apb_period 40.0
set edge_delay [expr {0.4 * $core_period}]
set apb_delay [expr {0.4 * $apb_period}]
set edge_load 0.020

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# Hold scan enable and test mode high for the whole shift. The resets then
# bypass their synchronizers and are timed as ordinary inputs.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/mpt_common.tcl

# Resets, 40% of the period
# The bypassed resets are driven by the tester like any other input.
set_input_delay {*}$core_clock -max $core_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max $apb_budget [get_ports presetn]
set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]
