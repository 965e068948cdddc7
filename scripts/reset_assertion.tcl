# Reset assertion into the edge port logic
set netlist $::env(MPT_NETLIST)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set port_logic {u_error_chain.* u_ingest.west_* u_ingest.snap_out_*}

proc fail {message} {
  puts "reset_assertion: FAIL, $message"
  exit 1
}

# Load the netlist at the slow corner
puts "reset_assertion: reading $netlist"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design mpt

# Plant a fault where a test asks for one
if {[info exists ::env(MPT_CHECK_CASE)]} {
  puts "reset_assertion: applying $::env(MPT_CHECK_CASE)"
  source $::env(MPT_CHECK_CASE)
}

# Hold the functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Trace through the clear and preset arcs
# The timer stops at asynchronous reset pins by default. With these arcs a
# register that a reset clears between clock edges passes the change on, as
# the logic does.
set sta_preset_clear_arcs_enabled 1

# Collect the inputs of the edge port logic
# These registers and clock gates keep running for two clk edges after rst_n
# falls, so nothing they sample may change between edges.
set inputs {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  foreach pattern $port_logic {
    if {[string match $pattern $name]} {
      lappend inputs $pin
      break
    }
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
  set name [get_full_name $cell]
  foreach pattern $port_logic {
    if {[string match $pattern $name]} {
      lappend inputs [get_pins [get_full_name $cell]/GATE]
      break
    }
  }
}
puts "reset_assertion: [llength $inputs] register and clock gate inputs in the edge port logic"
if {[llength $inputs] < 1000} {
  fail "expected the error chain's queue among the inputs, found [llength $inputs]"
}

# Check that the tracing reaches the port logic at all
# The core's reset comes from its synchronizer's last stage, so a path from
# that register through the core's clear arcs into the error chain exists.
# The routed netlist also names the stage's tie cell after it.
set synchronizer {}
foreach cell [all_registers -cells] {
  if {[string match "u_core_reset.second_stage*" [get_full_name $cell]]} {
    lappend synchronizer $cell
  }
}
if {[llength $synchronizer] != 1} {
  fail "found [llength $synchronizer] last stages of the core reset synchronizer"
}
set through [find_timing_paths -from [get_pins [get_full_name [lindex $synchronizer 0]]/Q] -to $inputs \
               -unconstrained -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {![llength $through]} {
  fail "no path from the core reset synchronizer into the edge port logic, so the clear arcs are not traced"
}
puts "reset_assertion: the core reset synchronizer reaches [get_full_name [[lindex $through 0] pin]]"

# Count the paths from the reset pins
set found 0
foreach port {rst_n presetn} {
  set paths [find_timing_paths -from [get_ports $port] -to $inputs \
               -unconstrained -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach path [lrange $paths 0 9] {
    puts "reset_assertion: $port reaches [get_full_name [$path pin]] between clock edges"
  }
  puts "reset_assertion: $port reaches [llength $paths] inputs of the edge port logic"
  incr found [llength $paths]
}
if {$found} {
  fail "$found inputs of the edge port logic can change between clk edges when a reset falls"
}
puts "reset_assertion: PASS, no reset pin reaches the edge port logic except through a synchronizer"
exit 0
