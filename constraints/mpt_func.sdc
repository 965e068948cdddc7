# mpt functional mode

set core_period 7.518
set apb_period 20.0
set edge_delay 3.0
set apb_delay 10.0
set edge_load 0.010

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# Test pins
# Sign-off holds them low by case analysis. The flow leaves them free, so that
# the shift paths into the scan inputs get hold repair, and cuts the paths from
# the pins themselves, which only change between modes.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  set_false_path -from [get_ports {scan_en test_mode}]
}

source constraints/mpt_common.tcl

# Reset inputs
# rst_n enters the clk domain through a two-flop synchronizer alone, and
# presetn is asserted asynchronously and released through a synchronizer in
# the pclk domain. Each is bounded by its own clock's period from the pin,
# with no input delay, because a delay referred to the mean clock arrival
# would add the tree's latency to a path that no clock launches. Hold is not
# checked.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
