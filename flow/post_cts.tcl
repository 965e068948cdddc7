# Clock trunk, memory clocks and timing repair after the tree

# Remove the tree builder's delay buffers
# They balance the gated and free branches on a wire estimate that misses
# the detours around the memories, and they laid 0.4 ns on the latest
# branch of run 010. The flow balances the tree itself further down.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match "delaybuf_*" [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "mpt clock: $removed delay buffers of the tree builder removed"

# Replace the tree's root wire with the planned trunk
source flow/clock_trunk.tcl

detailed_placement

# Rebuild the deep trees below clock gates
source flow/clock_gate_trees.tcl

# Hang the memory clock pins ahead of their capture registers
source flow/memory_clocks.tcl

# Split clock nets over the fanout limit or with far sinks
source flow/clock_split.tcl
detailed_placement

# Move tree buffers clear of the memory rows
source flow/clock_detours.tcl
detailed_placement

# Delay the early branches of the tree
set ::mpt_skew_window $::env(MPT_SKEW_WINDOW)
set ::mpt_clock_estimate 1
source flow/clock_balance.tcl

# Place and connect the new clock cells
detailed_placement
global_connect

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
# SDC_FILE is no longer set at this stage, so the flow passes its own name.
set ::clock_tree_built 1
read_sdc $::env(MPT_SDC_FILE)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Drive the resets from strong buffers
source flow/reset_tree.tcl

# Buffer far memory inputs
source flow/memory_inputs.tcl

# Buffer data inputs at their pins
source flow/port_buffers.tcl

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
