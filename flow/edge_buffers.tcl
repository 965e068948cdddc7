# Edge input buffers

# Give every west and east input pin one buffer at the pin
# In run 030 these pins drove hold delay cells and buffers that legalization
# had left 11 to 30 um inside the outline, behind a 10 um core margin, and
# the typical model carried up to 7.3 fF on a pin, of the 10 fF that the
# facing instance's output drives across the channel. Each buffer is placed
# in the first sites of the row whose input pin lies nearest the pin's
# height and fixed before placement. The pin's net is kept from repair, so
# hold delay cells go behind the buffer, and the power grid step keeps the
# buffer itself from sizing. The output buffers are moved to their pins
# after the clock tree, because a fixed cell at the end of a long net stops
# repair from buffering that net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(MPT_EDGE_BUFFER)]
set width [$master getWidth]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the height of the buffer's input pin in either row orientation
set pin_box [[$master findMTerm A] getBBox]
set offset(R0) [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set offset(MX) [expr {[$master getHeight] - $offset(R0)}]

# List the edge inputs by height
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    continue
  }
  lappend ports [list [expr {([$box yMin] + [$box yMax]) / 2}] $edge $bterm]
}

# Collect the rows that reach both edges
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    lappend rows [list [$box yMin] [$row getOrient]]
  }
}

# Insert and place the buffers, nearest row first
set used [dict create]
set added 0
set worst 0
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry port_y edge bterm
  set name [$bterm getName]
  set net [$bterm getNet]

  # Choose the row by the buffer pin's height and the sites already taken
  set best ""
  foreach row $rows {
    lassign $row row_y orient
    set taken [expr {[dict exists $used $edge,$row_y] ? [dict get $used $edge,$row_y] : 0}]
    set cost [expr {abs($row_y + $offset($orient) - $port_y) + $taken * $width}]
    if {$best eq "" || $cost < $best_cost} {
      set best $row
      set best_cost $cost
      set best_taken $taken
    }
  }
  lassign $best row_y orient
  if {$edge eq "west"} {
    set x [expr {[$core xMin] + $best_taken * $width}]
  } else {
    set x [expr {[$core xMax] - ($best_taken + 1) * $width}]
  }
  dict set used $edge,$row_y [expr {$best_taken + 1}]
  set location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]

  # Buffer every load of the pin
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} {
    error "mpt edge buffers: $name drives no cell"
  }
  insert_buffer -buffer_cell $::env(MPT_EDGE_BUFFER) -load_pins $loads -location $location \
    -buffer_name edge_buffer -net_name edge_buffered
  set net [$bterm getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[llength [$net getITerms]] != 1 || [[$buffer getMaster] getName] ne $::env(MPT_EDGE_BUFFER)} {
    error "mpt edge buffers: $name does not drive its buffer alone"
  }
  $buffer setOrient $orient
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus FIRM
  $net setDoNotTouch 1
  set worst [expr {max($worst, $best_cost)}]
  incr added
}
puts [format "mpt edge buffers: %d inputs buffered at their pins, worst offset %.2f um" \
  $added [expr {double($worst) / $dbu}]]
