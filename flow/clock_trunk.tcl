# Clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lly [expr {double([$core yMin]) / $dbu}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step $::env(MPT_TRUNK_STEP)

# Find the band between the macro stacks
# The south stack is mirrored (MX) and the north stack is not, so the band
# runs from the top of the highest MX macro to the bottom of the lowest R0 one.
set band_lly $core_lly
set band_ury [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_lly [expr {max($band_lly, double([$box yMax]) / $dbu)}]
  } else {
    set band_ury [expr {min($band_ury, double([$box yMin]) / $dbu)}]
  }
}
set band_y [expr {($band_lly + $band_ury) / 2}]

# Find the roots of the tree
# Follow the port net through single-load buffers that placement added for
# the long wire, and remove them. The loads of the first net with more than
# one load, or with a load that is not a buffer, are the roots of the
# register tree and of the clock gate tree.
set port_net [[$block findBTerm clk] getNet]
set removed 0
while {1} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [string match "clkbuf_*" [$first getName]] \
      || ![string match "sg13g2_buf*" [[$first getMaster] getName]]} {
    break
  }
  set next [[$first findITerm X] getNet]
  [lindex $loads 0] disconnect
  foreach iterm [$next getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $next
  incr removed
}
set root_x 0.0
foreach iterm $loads {
  set root_x [expr {$root_x + double([[[$iterm getInst] getBBox] xMin]) / $dbu / [llength $loads]}]
  puts "mpt clock trunk: root [[$iterm getInst] getName]"
}
puts "mpt clock trunk: $removed wire buffers removed"

# Plan the trunk points
# The trunk climbs the west column from the south pin to the middle of the
# band, then runs east to the roots, with a buffer beside the pin and at most
# one step between buffers.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set start_y [expr {$core_lly + 2}]
set points [list [list $pin_x $start_y]]
set rise [expr {$band_y - $start_y}]
set count [expr {int(ceil($rise / $trunk_step))}]
for {set i 1} {$i <= $count} {incr i} {
  lappend points [list $pin_x [expr {$start_y + $rise * $i / $count}]]
}
set run [expr {$root_x - $pin_x}]
set count [expr {int(ceil(abs($run) / $trunk_step)) - 1}]
for {set i 1} {$i <= $count} {incr i} {
  lappend points [list [expr {$pin_x + $run * $i / ($count + 1)}] $band_y]
}

# Build the trunk from the pin to the roots
foreach iterm $loads {
  $iterm disconnect
}
set net $port_net
set index 0
foreach point $points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clknet_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  incr index
}
foreach iterm $loads {
  $iterm connect $net
}
puts [format "mpt clock trunk: %d buffers over %.0f um from the pin to the roots" $index [expr {$rise + abs($run)}]]
