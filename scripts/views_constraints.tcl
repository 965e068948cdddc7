# Constraints of one mode for timing views

# Take the sign-off branch of the constraints
set ::clock_tree_built 1
set mode $::env(MPT_VIEW_MODE)
if {$mode ni {func shift}} {
  error "constraints: unknown mode \"$mode\""
}
set ::env(SIGNOFF_MODE) $mode

# Leave the clock ports undriven
# write_timing_model counts the clock port's driving cell into every arc, while
# the chip drives the clock pins from its own tree. The committed constraints
# keep their clock drivers for sign-off, so the command is wrapped here and
# passes on the data inputs alone.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $data_inputs} {
      lappend ports $port
    }
  }
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

source constraints/mpt_$mode.sdc
set_propagated_clock [all_clocks]

# Time the resets in shift
# With test_mode high the resets bypass their synchronizers, and sign-off
# holds them to recovery and removal, which OpenSTA leaves out by default.
if {$mode eq "shift"} {
  sta::set_recovery_removal_checks_enabled 1
}
puts "constraints: $mode mode, [llength [all_clocks]] clocks, clock ports undriven"
