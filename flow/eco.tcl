# Timing and electrical ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)

# Rename nets that share an instance's name
# SPEF maps nets and instances through one name table, so a net named like
# an instance loses its parasitics there.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "net_[$net getName]"
    incr renamed
  }
}
puts "mpt eco: $renamed nets renamed"

# Read sign-off's extracted parasitics
# Every unchanged net keeps the parasitics that sign-off judges.
read_spef -corner slow $::env(MPT_ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(MPT_ECO_PARASITICS)/fast_1p32V_m40C.spef
puts "mpt eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Open the layout for changes
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Rebuild the clock and reset timing in the first round only
# The second round starts from the first round's extraction and repairs
# only what the new wires moved.
set round $::env(MPT_ECO_ROUND)
puts "mpt eco: round $round"
if {$round == 1} {
  # Shorten memory clock chains that arrive late
  source flow/memory_clock_trim.tcl

  # Take balance pads off late branches
  source flow/clock_pad_trim.tcl

  # Balance the clock tree on the extracted wires
  # The tree step balanced it on a placement estimate, which misses the
  # detours around the memories.
  # No branch is padded beyond the insertion delay target, so that a late
  # branch does not pull every other branch up to its own arrival.
  set ::mpt_skew_window $::env(MPT_ECO_SKEW_WINDOW)
  set ::mpt_balance_ceiling $::env(MPT_ECO_INSERTION_TARGET)
  set ::mpt_clock_estimate 0
  source flow/clock_balance.tcl

  # Delay the resets into their synchronizers for scan shift
  # This reads the shift constraints alone and clears the timer, so it comes
  # before any net is estimated.
  source flow/reset_removal.tcl
}

# Pad the sinks that the earlier repairs left early, in the last round
# The first round's balance stops at the insertion target, and the repairs
# of the first two rounds move some branches again, so a few sinks end up
# well ahead of the rest. Run 039 ended with three sinks below 2.13 ns and
# the next at 2.136 ns. The same balance pads only nets whose sinks are
# all early, or an early group of a mixed net, so the latest sink stays.
if {$round == 3} {
  set ::mpt_skew_window $::env(MPT_ECO_SKEW_WINDOW)
  set ::mpt_balance_ceiling $::env(MPT_ECO_INSERTION_TARGET)
  set ::mpt_clock_estimate 0
  source flow/clock_balance.tcl
}

# Estimate the nets that the repairs change
# Without this, a new or changed net has no wire in this session
# (EST-0027), and run 013's ECO put sg13g2_buf_1 fanout buffers on reset
# nets that came out at 270 fF and 1.7 ns of slew. The source is set
# without estimating, so every unchanged net keeps its extraction.
est::set_parasitics_src placement

# Repair slew, capacitance and fanout, then setup and hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Leave input pins unswapped after the second round
# In run 028 the second round's only move on the path into
# u_weight_store.memory_data[44] was an input swap on its last gate, which
# the ECO's timing counted as a gain. On sign-off's extraction of the routed
# result that gate was 51 ps slower, and the path missed setup by 37 ps.
set setup_moves {}
if {$round >= 3} {
  lappend setup_moves -skip_pin_swap
}
repair_timing -setup -setup_margin $::env(MPT_ECO_SETUP_MARGIN) -repair_tns 100 {*}$setup_moves

# Keep the setup margin while repairing hold
# Without it the hold repair of run 023's second round took setup at slow
# from +0.21 to +0.07 ns on the ECO's own timing.
repair_timing -hold -setup_margin $::env(MPT_ECO_SETUP_MARGIN) -hold_margin $::env(MPT_ECO_HOLD_MARGIN) -repair_tns 100
puts "mpt eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Mend the slew and capacitance misses that repair_design leaves
source flow/electrical_repair.tcl
puts "mpt eco: after pin repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Repair the antennas that the new wires break
# Rerouted long nets can break the ratio again, so repair and route up to
# three times.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "mpt eco: after routing, with placement estimates for the changed nets"
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the database for the final report and the GDS
file mkdir $::env(MPT_ECO_RESULTS)
write_db $::env(MPT_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(MPT_ECO_RESULTS)/6_1_fill.sdc
