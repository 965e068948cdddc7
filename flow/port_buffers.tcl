# Input port buffers

# Buffer each data input at its pin
# Hold repair puts its delay cells beside the registers, so in run 013 an
# err_in_data pin carried up to 98 fF of wire, where the facing instance's
# output is signed off to drive 10 fF across the channel. A buffer beside
# the pin leaves the port its input capacitance and a few microns of wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(MPT_PORT_BUFFER_REACH) * $dbu}]
set cell $::env(MPT_PORT_BUFFER)
set skipped_ports $::env(MPT_PORT_BUFFER_SKIP)
estimate_parasitics -placement

set added 0
set near 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $skipped_ports} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Skip a port whose loads all sit beside its pin
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      set far 1
    }
  }
  if {![llength $loads]} {
    continue
  }
  if {!$far} {
    incr near
    continue
  }

  # Place the buffer just inside the core, in front of the pin
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffered
  incr added
}
puts "port buffers: $added inputs buffered at their pins, $near with every load within $::env(MPT_PORT_BUFFER_REACH) um"
