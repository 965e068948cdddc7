# Clock buffers clear of memory detours

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {10 * $dbu}]
set min_gain [expr {20 * $dbu}]
set ::mpt_tie $min_gain

# Collect the memory outlines
# Clock nets route on Metal4 and Metal5 only. A memory blocks Metal4, and
# Metal5 runs east to west, so a clock wire that must pass a memory row
# north to south goes round its end. The tree builder places its buffers on
# a wire estimate that ignores this, and in run 018 some sat in the 56 um
# channels between memory rows with all their loads beyond a memory, which
# tripled their routed wire.
set ::mpt_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::mpt_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Wire length between two points, round the memories in the way
proc mpt_detour {x0 y0 x1 y1} {
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set blocked {}
  foreach box $::mpt_macro_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_y0 < $high_y && $box_y1 > $low_y} {
      lappend blocked [list $box_x0 $box_x1]
    }
  }
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set direct [expr {$high_x - $low_x + $high_y - $low_y}]
  if {[llength $blocked] == 0} {
    return $direct
  }

  # merge the blocked spans of x
  set spans {}
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span start end
    if {[llength $spans] > 0 && $start <= [lindex $spans end 1]} {
      lset spans end 1 [expr {max([lindex $spans end 1], $end)}]
    } else {
      lappend spans [list $start $end]
    }
  }

  # go straight where a free column lies between the two points
  set columns [list $low_x]
  foreach span $spans {
    lappend columns [expr {[lindex $span 0] - 1}] [expr {[lindex $span 1] + 1}]
  }
  set best 1e18
  foreach column $columns {
    set free 1
    foreach span $spans {
      if {$column >= [lindex $span 0] && $column <= [lindex $span 1]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    if {$column >= $low_x && $column <= $high_x} {
      return $direct
    }
    set length [expr {abs($x0 - $column) + abs($x1 - $column) + $high_y - $low_y}]
    set best [expr {min($best, $length)}]
  }
  return $best
}

proc mpt_point {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # take a memory pin at the memory's nearer edge
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    if {$y - [$outline yMin] < [$outline yMax] - $y} {
      set y [$outline yMin]
    } else {
      set y [$outline yMax]
    }
  }
  return [list $x $y]
}

# Cost of a buffer at a point: from its driver to its farthest load
proc mpt_buffer_cost {x y driver loads {plain 0}} {
  lassign $driver driver_x driver_y
  set farthest 0
  foreach load $loads {
    lassign $load load_x load_y
    if {$plain} {
      set length [expr {abs($x - $load_x) + abs($y - $load_y)}]
    } else {
      set length [mpt_detour $x $y $load_x $load_y]
    }
    set farthest [expr {max($farthest, $length)}]
  }
  if {$plain} {
    return [expr {abs($driver_x - $x) + abs($driver_y - $y) + $farthest}]
  }
  return [expr {[mpt_detour $driver_x $driver_y $x $y] + $farthest}]
}

# Points just outside the memory rows above and below a point
proc mpt_clear_points {x y margin} {
  set points {}
  foreach box $::mpt_macro_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x < $box_x0 || $x > $box_x1} {
      continue
    }
    lappend points [list $x [expr {$box_y1 + $margin}]] [list $x [expr {$box_y0 - $margin}]]
    lappend points [list [expr {$box_x0 - $margin}] $y] [list [expr {$box_x1 + $margin}] $y]
  }
  return $points
}

# Tree buffers from the root down
proc mpt_tree_buffers {block} {
  set buffers {}
  set seen [dict create]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] > 0} {
      lappend nets $net
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        set buffer [string match "sg13g2_buf*" $master]
        if {!$buffer && ![string match "sg13g2_*lgcp*" $master]} {
          continue
        }
        dict set seen [$inst getName] 1
        set output [[$inst findITerm [expr {$buffer ? "X" : "GCLK"}]] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend next $output
        if {$buffer && ![string match "clk_trunk_*" [$inst getName]] \
            && [llength [$net getBTerms]] == 0 && [$inst getPlacementStatus] eq "PLACED"} {
          lappend buffers $inst
        }
      }
    }
    set nets $next
  }
  return $buffers
}

# Driver point and load pins of a net
proc mpt_net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [mpt_point $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# Length that a wire from a point to a load adds round the memories
proc mpt_excess {point iterm} {
  lassign $point x y
  lassign [mpt_point $iterm] load_x load_y
  return [expr {[mpt_detour $x $y $load_x $load_y] - abs($load_x - $x) - abs($load_y - $y)}]
}

proc mpt_net_detour {net} {
  lassign [mpt_net_ends $net] driver loads
  set excess 0
  if {$driver ne ""} {
    foreach iterm $loads {
      set excess [expr {max($excess, [mpt_excess $driver $iterm])}]
    }
  }
  return $excess
}

proc mpt_detour_count {buffers limit} {
  set count 0
  foreach inst $buffers {
    if {[mpt_net_detour [[$inst findITerm X] getNet]] > $limit} {
      incr count
    }
  }
  return $count
}

# Cheapest point for a buffer between its driver and its loads
proc mpt_best_point {here driver loads margin near_loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set middle [list [expr {([lindex $driver 0] + [lindex $centre 0]) / 2}] [expr {([lindex $driver 1] + [lindex $centre 1]) / 2}]]
  set candidates [concat [list $here $centre $middle $driver] $loads]
  foreach point [list $here $centre $middle] {
    set candidates [concat $candidates [mpt_clear_points {*}$point $margin]]
  }
  set best [mpt_buffer_cost {*}$here $driver $loads]

  # Keep the cheapest point unless the buffer drives clock gates alone
  # A clock gate's delay grows most with a slow edge. Elsewhere the point
  # nearest the farthest load can leave registers at the end of a long wire,
  # directly or below the buffer's own loads. In run 026 a buffer moved that
  # way left two registers 570 um from their buffer, with 297 ps of clock
  # slew at typical.
  if {!$near_loads} {
    set best_point $here
    foreach point $candidates {
      set cost [mpt_buffer_cost {*}$point $driver $loads]
      if {$cost < $best} {
        set best $cost
        set best_point $point
      }
    }
    return [list $best $best_point]
  }
  set scored [list [list $here $best]]
  foreach point $candidates {
    if {[mpt_inside_macro $point $margin]} {
      continue
    }
    set cost [mpt_buffer_cost {*}$point $driver $loads]
    lappend scored [list $point $cost]
    set best [expr {min($best, $cost)}]
  }

  # Stand as near the loads as a near-shortest path allows
  # With the long wire on its input, a buffer's loads see a short wire and a
  # sharp edge. In run 025 a leaf beside its driver, 740 um from the clock
  # gates that it drives, gave them 0.65 ns of slew and 0.33 ns of wire delay.
  set best_point $here
  set best_cost 1e18
  set best_reach 1e18
  foreach item $scored {
    lassign $item point cost
    if {$cost > $best + $::mpt_tie} {
      continue
    }
    set reach [expr {$cost - [mpt_detour {*}$driver {*}$point]}]
    if {$reach < $best_reach} {
      set best_reach $reach
      set best_cost $cost
      set best_point $point
    }
  }
  return [list $best_cost $best_point]
}

proc mpt_inside_macro {point margin} {
  lassign $point x y
  foreach box $::mpt_macro_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x > $box_x0 - $margin && $x < $box_x1 + $margin && $y > $box_y0 - $margin && $y < $box_y1 + $margin} {
      return 1
    }
  }
  return 0
}

proc mpt_move {inst point} {
  set box [$inst getBBox]
  lassign [mpt_point [$inst findITerm A]] pin_x pin_y
  $inst setLocation [expr {[lindex $point 0] - ($pin_x - [$box xMin])}] [expr {[lindex $point 1] - ($pin_y - [$box yMin])}]
}

set limit [expr {100 * $dbu}]
set buffers [mpt_tree_buffers $block]
puts "mpt clock detours: [llength $buffers] tree buffers, [mpt_detour_count $buffers $limit] drive a load more than 100 um round a memory"

# Move the buffers whose wires pass a memory
# Each goes to the point with the shortest path from its driver to its
# farthest load round the memories, when that saves more than 20 um. A
# second pass lets a buffer follow the moves of its driver.
set moved 0
set kept 0
set register_limit [expr {$::env(MPT_CLOCK_DETOUR_REACH) * $dbu}]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $buffers {
    lassign [mpt_net_ends [[$inst findITerm A] getNet]] driver
    lassign [mpt_net_ends [[$inst findITerm X] getNet]] ignored load_pins
    if {$driver eq "" || [llength $load_pins] == 0} {
      continue
    }
    set loads {}
    set registers 0
    set gates 0
    foreach iterm $load_pins {
      lappend loads [mpt_point $iterm]
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match "sg13g2_*df*" $master]} {
        set registers 1
      }
      if {[string match "sg13g2_slgcp*" $master]} {
        set gates 1
      }
    }
    set here [mpt_point [$inst findITerm A]]
    set now [mpt_buffer_cost {*}$here $driver $loads]
    if {$now - [mpt_buffer_cost {*}$here $driver $loads 1] <= $limit} {
      continue
    }
    lassign [mpt_best_point $here $driver $loads $margin [expr {$gates && !$registers}]] best point

    # Keep registers within the reach of their buffer
    # In run 026 a buffer moved to the end of a memory row, 570 um from its
    # two registers, which then saw 297 ps of clock slew at typical.
    set register_reach_now 0
    set register_reach 0
    foreach iterm $load_pins {
      if {[string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]} {
        lassign [mpt_point $iterm] load_x load_y
        set register_reach_now [expr {max($register_reach_now, [mpt_detour {*}$here $load_x $load_y])}]
        set register_reach [expr {max($register_reach, [mpt_detour {*}$point $load_x $load_y])}]
      }
    }
    if {$register_reach > $register_limit && $register_reach > $register_reach_now} {
      incr kept
      continue
    }
    if {$now - $best > $min_gain} {
      mpt_move $inst $point
      incr moved
    }
  }
}

# Move leaf buffers next to their registers
# A leaf buffer whose registers all lie in one channel, but whose driver is
# beyond a memory row, sees the same detour wherever it stands. Standing by
# its registers puts the long wire on its input, so that the register clock
# pins see a short wire. In run 023 such a leaf left 155.8 ps of slew on two
# weight store registers at typical, against 150 ps.
set leaf_moves 0
foreach inst $buffers {
  set output [[$inst findITerm X] getNet]
  if {[mpt_net_detour $output] <= $limit} {
    continue
  }
  lassign [mpt_net_ends $output] ignored load_pins
  set registers 1
  set sum_x 0
  set sum_y 0
  foreach iterm $load_pins {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || ![string match "sg13g2_*df*" [$master getName]]} {
      set registers 0
    }
    lassign [mpt_point $iterm] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  if {!$registers || [llength $load_pins] == 0} {
    continue
  }
  set centre [list [expr {$sum_x / [llength $load_pins]}] [expr {$sum_y / [llength $load_pins]}]]
  set excess 0
  foreach iterm $load_pins {
    set excess [expr {max($excess, [mpt_excess $centre $iterm])}]
  }
  if {$excess > $margin} {
    continue
  }
  mpt_move $inst $centre
  incr leaf_moves
  puts [format "mpt clock detours: leaf %s moved to its registers at (%.0f, %.0f)" [$inst getName] \
    [expr {double([lindex $centre 0]) / $dbu}] [expr {double([lindex $centre 1]) / $dbu}]]
}

# Report what is left
# Loads that lie on both sides of a memory row, or in a channel between two
# rows, keep their detour wherever the buffer stands.
foreach inst $buffers {
  set excess [mpt_net_detour [[$inst findITerm X] getNet]]
  if {$excess > $limit} {
    puts [format "mpt clock detours: %s still drives a load %.0f um round a memory" [$inst getName] [expr {double($excess) / $dbu}]]
  }
}
puts "mpt clock detours: $moved moves, $kept kept beside their registers, $leaf_moves leaf moves, [mpt_detour_count $buffers $limit] buffers left driving a load more than 100 um round a memory"
