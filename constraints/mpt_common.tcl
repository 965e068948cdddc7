# mpt constraints shared by both modes

set core_budget [expr {0.4 * $core_period}]
set apb_budget [expr {0.4 * $apb_period}]

# Clock uncertainty
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load $edge_load [get_ports {snap_out_* err_out_data* err_out_valid err_in_ready}]
set_load 0.020 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock references for port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# West edge, clk
set west_inputs [get_ports {snap_in_tdata* snap_in_tuser* snap_in_tvalid err_in_data* err_in_valid}]
set_input_delay {*}$core_clock -max $edge_delay $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max $edge_delay [get_ports err_in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports err_in_ready]

# East edge, clk
set east_outputs [get_ports {snap_out_tdata* snap_out_tuser* snap_out_tvalid err_out_data* err_out_valid}]
set_output_delay {*}$core_clock -max $edge_delay $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs
set_input_delay {*}$core_clock -max $edge_delay [get_ports err_out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports err_out_ready]

# North edge APB, pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_delay $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_delay $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# South edge scan ports, 40% of the period
# Chains 0 to 6 shift on clk and chain 7 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $core_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max $apb_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# Test pins
set_input_delay {*}$core_clock -max $core_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]

# Crossings between clk and pclk
# Every crossing goes through a two-flop synchronizer with its payload held by
# the four-phase handshake. The delay is bounded to one core period, which is
# shorter than the two synchronizer stages, and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
