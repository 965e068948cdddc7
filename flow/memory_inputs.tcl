# Memory input buffers

# Buffer memory inputs driven from far away
# The placement estimate misses the detours around the memory strips, and
# on run 013 the two inputs that broke their 0.6 ns slew limit after routing
# were driven from 513 and 580 um away at an estimated 0.32 ns. A buffer
# beside such a pin leaves it a short wire. Pins with little setup slack are
# left to timing repair, because the buffer adds about 0.15 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(MPT_MEMORY_INPUT_REACH)
set min_slack $::env(MPT_MEMORY_INPUT_SLACK)
set cell $::env(MPT_PIN_REPAIR_BUFFER)
estimate_parasitics -placement

set far {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $reach} {
      lappend far [list $iterm $distance $x $y]
    }
  }
}

set added 0
foreach entry $far {
  lassign $entry iterm distance x y
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set slack [get_property $pin slack_max]
  if {$slack < $min_slack} {
    puts [format "memory inputs: %s driven from %.0f um, %.2f ns of slack, left" $name $distance $slack]
    continue
  }
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name memory_input -net_name memory_input_net
  puts [format "memory inputs: %s driven from %.0f um, %.2f ns of slack, buffered" $name $distance $slack]
  incr added
}
puts "memory inputs: $added of [llength $far] inputs beyond $reach um buffered"
