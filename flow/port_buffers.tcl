# Port buffers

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

# Move the west and east output buffers to their pins
# The placer leaves an output buffer near its register, and in run 030 it
# left 20 of them 200 to 570 um from their pins, so the chip saw the long
# wire. Each buffer takes the free sites at the core edge in the row
# nearest its pin, held there while the rows are legalized, so the long
# wire lies behind it and later repair can buffer it.
set die [$block getDieArea]
set core [$block getCoreArea]
set reach [expr {20 * $dbu}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ([$box xMin] < [$core xMin] + $reach || [$box xMax] > [$core xMax] - $reach)} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set edge_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    lappend edge_rows [list [$box yMin] [$row getOrient]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getIoType] ne "OUTPUT" || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
    continue
  }
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set buffer [lindex $drivers 0]
  if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]
      || [llength [[$bterm getNet] getITerms]] != 1} {
    error "port buffers: [$bterm getName] is not driven by a buffer alone"
  }
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]

  # Find the nearest free sites at the edge
  set best ""
  foreach row $edge_rows {
    lassign $row row_y orient
    if {abs($row_y - $pin_y) > 4 * $height} {
      continue
    }
    set west [expr {[$box xMin] == [$die xMin]}]
    set x [expr {$west ? [$core xMin] : [$core xMax] - $width}]
    set blocked 1
    while {$blocked} {
      set blocked 0
      foreach cell $taken {
        lassign $cell llx lly urx ury
        if {$lly < $row_y + $height && $ury > $row_y && $llx < $x + $width && $urx > $x} {
          set blocked 1
          set x [expr {$west ? $urx : $llx - $width}]
        }
      }
    }
    set x [expr {$x / $site_width * $site_width}]
    set cost [expr {abs($row_y + $height / 2 - $pin_y) + abs($west ? $x - [$core xMin] : [$core xMax] - $x - $width)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $x $row_y $orient]
      set best_cost $cost
    }
  }
  lassign $best x row_y orient
  $buffer setOrient $orient
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus FIRM
  lappend taken [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
  lappend moved $buffer
}
detailed_placement
foreach buffer $moved {
  $buffer setPlacementStatus PLACED
}
puts "port buffers: [llength $moved] west and east output buffers moved to their pins"
