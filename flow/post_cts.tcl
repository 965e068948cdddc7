# Clock trunk, memory clocks and timing repair after the tree

# Replace the tree's root wire with the planned trunk
source flow/clock_trunk.tcl

detailed_placement

# Delay the early leaves of the tree
source flow/clock_skew.tcl

# Hang the memory clock pins ahead of their capture registers
source flow/memory_clocks.tcl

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

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
