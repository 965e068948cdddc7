# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
# SDC_FILE is no longer set at this stage, so the flow passes its own name.
set ::clock_tree_built 1
read_sdc $::env(MPT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
