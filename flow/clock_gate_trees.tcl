# Clock gate trees

# Rebuild the deep trees below clock gates
# The tree builder gives each gated net a binary tree with four loads a
# buffer, so a gate of 66 to 167 registers got four levels where three
# suffice at the fanout limit of 8. In run 013 the latest register sat below
# such a gate. The buffers below the gate's own buffer are removed, and the
# registers are clustered again, at most 8 within the reach, then the
# clusters at most 8 a buffer, until the gate's buffer drives at most 8.
# A tree is rebuilt too when registers are out of reach of their buffer or
# a buffer drives more than 8, and the new tree is no deeper than the split
# below would make the old one. In run 014 the latest registers, the west
# input registers along the whole edge, got two levels from the split.
set block [ord::get_db_block]
set max_fanout $::env(MPT_CLOCK_MAX_FANOUT)
set reach [expr {$::env(MPT_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
set gate_buffer [[ord::get_db] findMaster [lindex $::env(MPT_CLOCK_BUFFERS) 0]]

proc mpt_gate_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the sinks, the buffers and the depth below a buffer
proc mpt_gate_subtree {buffer} {
  set sinks {}
  set buffers {}
  set depth 1
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
      lassign [mpt_gate_subtree $inst] below_sinks below_buffers below_depth
      lappend buffers $inst {*}$below_buffers
      lappend sinks {*}$below_sinks
      set depth [expr {max($depth, $below_depth + 1)}]
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers $depth]
}

# Cut a group in halves across its longer side until every part has at most
# max_fanout members and spans at most the reach
proc mpt_gate_bisect {members max_fanout reach} {
  set xs {}
  set ys {}
  foreach iterm $members {
    lassign [mpt_gate_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $max_fanout && $width + $height <= $reach} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $members {
    lappend keyed [list [lindex [mpt_gate_point $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [mpt_gate_bisect [lrange $sorted 0 [expr {$half - 1}]] $max_fanout $reach] \
            [mpt_gate_bisect [lrange $sorted $half end] $max_fanout $reach]]
}

# Count the levels that clustering would give
proc mpt_gate_levels {sinks max_fanout reach} {
  set count [llength [mpt_gate_bisect $sinks $max_fanout $reach]]
  set levels 1
  while {$count > $max_fanout} {
    set count [expr {($count + $max_fanout - 1) / $max_fanout}]
    incr levels
  }
  return $levels
}

set rebuilt 0
set added 0
set removed 0
foreach gate [$block getInsts] {
  if {![string match "sg13g2_slgcp*" [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match "sg13g2_buf*" [[$root getMaster] getName]]} {
    continue
  }
  lassign [mpt_gate_subtree $root] sinks buffers depth
  if {[llength $sinks] <= $max_fanout} {
    continue
  }
  set levels [mpt_gate_levels $sinks $max_fanout $reach]
  set far 0
  foreach iterm $sinks {
    lassign [mpt_gate_point $iterm] x y
    lassign [mpt_gate_point [[$iterm getNet] getFirstOutput]] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      incr far
    }
  }
  set crowded 0
  foreach inst [concat [list $root] $buffers] {
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    if {$count > $max_fanout} {
      incr crowded
    }
  }
  set split_depth [expr {$depth + ($far > 0 || $crowded > 0)}]
  if {$levels + 1 > $split_depth || ($levels + 1 == $split_depth && $far == 0 && $crowded == 0)} {
    continue
  }

  # Hang every sink on the gate's buffer
  set root_net [[$root findITerm X] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  # Cluster the sinks, then the clusters, one level at a time
  # Only the leaf clusters are held to the reach. Above them a reach made
  # more levels than the count that decided the rebuild, and in run 018 a
  # lane's stage gate of 148 registers got four buffers below it.
  set members $sinks
  set level_reach $reach
  while {[llength $members] > $max_fanout} {
    set next {}
    foreach group [mpt_gate_bisect $members $max_fanout $level_reach] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [mpt_gate_point $iterm] px py
        incr x $px
        incr y $py
      }
      set buffer [odb::dbInst_create $block $gate_buffer clkbuf_gate_$added]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root_net
      set net [odb::dbNet_create $block clknet_gate_$added]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [$buffer findITerm A]
      incr added
    }
    set members $next
    set level_reach 1e18
  }
  puts [format "mpt clock gate trees: %s, %d registers, %d of them out of reach, %d levels below the gate instead of %d" \
          [$gate getName] [llength $sinks] $far [expr {$levels + 1}] $depth]
  incr rebuilt
}
puts "mpt clock gate trees: $rebuilt trees rebuilt, $removed buffers removed, $added [$gate_buffer getName] buffers added"
