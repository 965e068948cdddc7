# Clock net fanout and reach

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $::env(MPT_CLOCK_MAX_FANOUT)
set reach [expr {$::env(MPT_CLOCK_REACH) * $dbu}]
set detour_reach [expr {$::env(MPT_CLOCK_DETOUR_REACH) * $dbu}]
set split_cell $::env(MPT_CLOCK_SPLIT_BUFFER)

# Collect the memory outlines
# A clock wire reaches a register in a channel between memories only around
# them. In run 013 the one register over the clock pin slew limit sat in
# such a channel 288 um from its buffer, which the plain reach allowed.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc mpt_behind_macro {x0 y0 x1 y1 boxes} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$low_x < $box_x1 && $high_x > $box_x0 && $low_y < $box_y1 && $high_y > $box_y0} {
      return 1
    }
  }
  return 0
}

proc mpt_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mpt_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [string match "sg13g2_*df*" [$master getName]] || [string match "sg13g2_slgcp*" [$master getName]]}]
}

proc mpt_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc mpt_centre {group} {
  set x 0
  set y 0
  foreach iterm $group {
    lassign [mpt_pin_point $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Cut a group of loads in halves across its longer side until every part
# has at most max_fanout loads and spans at most the reach
proc mpt_bisect {loads max_fanout reach} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [mpt_pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $max_fanout && $width + $height <= $reach} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [mpt_pin_point $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [mpt_bisect [lrange $sorted 0 [expr {$half - 1}]] $max_fanout $reach] \
    [mpt_bisect [lrange $sorted $half end] $max_fanout $reach]]
}

# Estimate the wires again after the memory clocks' edits
# Buffer insertion fails on a parasitics state that lags the netlist.
estimate_parasitics -placement

# Collect the clock nets that break the fanout limit or reach far sinks
# The tree builder leaves the roots of small gated trees driving up to 32
# registers, and some leaf clusters with registers 400 um from their buffer,
# whose clock pins then break the slew limit.
set cloned 0
set inserted 0
for {set pass 0} {$pass < 3} {incr pass} {
  set work {}
  set over_fanout 0
  set over_reach 0
  set behind_macro 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads [mpt_net_loads $net]
    if {$driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    lassign [mpt_pin_point $driver] driver_x driver_y
    set far {}
    set behind {}
    foreach iterm $loads {
      if {![mpt_is_sink $iterm]} {
        continue
      }
      lassign [mpt_pin_point $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        lappend far $iterm
      } elseif {$distance > $detour_reach && [mpt_behind_macro $driver_x $driver_y $x $y $macro_boxes]} {
        lappend behind $iterm
      }
    }
    if {[llength $loads] > $max_fanout} {
      lappend work [list $net $driver [mpt_bisect $loads $max_fanout $reach] whole]
      incr over_fanout
    } elseif {[llength $far] > 0} {
      lappend work [list $net $driver [mpt_bisect $far $max_fanout $reach] far]
      incr over_reach
    } elseif {[llength $behind] > 0} {
      lappend work [list $net $driver [mpt_bisect $behind $max_fanout $reach] behind]
      incr behind_macro
    }
  }
  puts "mpt clock split: pass $pass, $over_fanout nets over the fanout limit, $over_reach with sinks out of reach, $behind_macro with sinks behind a memory"
  if {[llength $work] == 0} {
    break
  }

  set own {}
  foreach item $work {
    lassign $item net driver groups kind
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set input [expr {[string match "sg13g2_buf*" [$master getName]] ? [$driver_inst findITerm A] : "NULL"}]
    set parent [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]

    # keep on the driver the group nearest to it
    if {$kind eq "whole"} {
      lassign [mpt_pin_point $driver] driver_x driver_y
      set nearest 0
      set best 1e18
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [mpt_centre [lindex $groups $i]] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $i
        }
      }
      set groups [lreplace $groups $nearest $nearest]
    }

    # Clone a buffer driver beside each other group
    # A clone hangs on the driver's own input, so the group keeps its depth
    # in the tree. Where that input would break the fanout limit, or is not
    # driven by a buffer, the group gets a buffer of its own instead. A clock
    # gate's output is too weak to drive clones spread over its registers.
    # Sinks that are only behind a memory are split off by cloning alone,
    # because a buffer level of their own would make them the latest.
    set clone 0
    if {$parent ne "NULL" && [llength [$parent getBTerms]] == 0 \
        && [llength [mpt_net_loads $parent]] + [llength $groups] <= $max_fanout} {
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_buf*" [[[$iterm getInst] getMaster] getName]]} {
          set clone 1
        }
      }
    }
    foreach group $groups {
      lassign [mpt_centre $group] x y
      if {$clone} {
        set copy [odb::dbInst_create $block $master clkbuf_clone_$cloned]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $parent
        set output [odb::dbNet_create $block clknet_clone_$cloned]
        $output setSigType CLOCK
        [$copy findITerm X] connect $output
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $output
        }
        incr cloned
      } elseif {$kind ne "behind"} {
        lappend own $group
      }
    }
  }

  # Insert the buffers once the clones are in
  estimate_parasitics -placement
  foreach group $own {
    lassign [mpt_centre $group] x y
    set pins {}
    foreach iterm $group {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_split_$inserted -net_name clknet_split_$inserted
    incr inserted
  }
}
puts "mpt clock split: $cloned drivers cloned, $inserted $split_cell buffers inserted"
