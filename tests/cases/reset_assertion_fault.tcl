# Core reset synchronizer cleared at once by rst_n

# Wire the stages' reset pins to the net that feeds the first stage
set first [get_cells u_core_reset.first_stage*]
set raw_reset [get_nets -of_objects [get_pins [get_full_name $first]/D]]
foreach stage [get_cells {u_core_reset.first_stage* u_core_reset.second_stage*}] {
  set reset_pin [get_pins [get_full_name $stage]/RESET_B]
  disconnect_pin [get_nets -of_objects $reset_pin] $reset_pin
  connect_pin $raw_reset $reset_pin
  puts "reset_assertion_fault: [get_full_name $reset_pin] now on [get_full_name $raw_reset]"
}
