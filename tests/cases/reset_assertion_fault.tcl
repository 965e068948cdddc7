# Core reset synchronizer cleared at once by rst_n

# Find the two stages among the registers
set stages {}
set first ""
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match "u_core_reset.first_stage*" $name]} {
    set first $cell
    lappend stages $cell
  } elseif {[string match "u_core_reset.second_stage*" $name]} {
    lappend stages $cell
  }
}

# Wire the stages' reset pins to the net that feeds the first stage
set raw_reset [get_nets -of_objects [get_pins [get_full_name $first]/D]]
foreach stage $stages {
  set reset_pin [get_pins [get_full_name $stage]/RESET_B]
  disconnect_pin [get_nets -of_objects $reset_pin] $reset_pin
  connect_pin $raw_reset $reset_pin
  puts "reset_assertion_fault: [get_full_name $reset_pin] now on [get_full_name $raw_reset]"
}
