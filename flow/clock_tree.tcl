# Clock tree settings

set block [ord::get_db_block]

# Keep the memory clock pins off the tree
# They are hung on the tree after it is built, ahead of their capture
# registers, so that read data leaves each memory early.
set ::mpt_memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match "?_CLK" $name] && [$iterm getNet] ne "NULL"} {
      lappend ::mpt_memory_clock_pins [list [$inst getName] $name]
      $iterm disconnect
    }
  }
}
puts "mpt clock: [llength $::mpt_memory_clock_pins] memory clock pins held off the tree"

# Set the tree builder's arguments
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -root_buf sg13g2_buf_16 -buf_list $::env(MPT_CLOCK_BUFFERS)]

# Clone clock gates whose registers spread wide
# A gate drives its registers through a tree of its own below it. In run 037
# the latest registers hung on such trees: a weight row's gate drove 48
# registers spread over about 1,000 x 600 um through 1.1 mm of clock wire
# below the gate. The registers of a gate are cut in halves across the
# longer side of their box until each part spans at most
# MPT_CLOCK_GATE_SPAN um (width plus height), and each further part gets a
# copy of the gate at its centre, with the same clock, enable and test
# inputs. The tree builder then reaches each copy like any other sink.
# Only the gates named by MPT_CLOCK_GATE_CLONE_NAMES (glob patterns) are
# copied. In run 038 every gate was a candidate: 85 gates got 142 copies,
# and the incremental global route after the timing repair stopped with
# congestion (GRT-0116). Run 040, with the weight rows' gates alone, stopped
# there too.
proc mpt_clone_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mpt_clone_bisect {members span} {
  set xs {}
  set ys {}
  foreach iterm $members {
    lassign [mpt_clone_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] < 2 || $width + $height <= $span} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $members {
    lappend keyed [list [lindex [mpt_clone_point $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [mpt_clone_bisect [lrange $sorted 0 [expr {$half - 1}]] $span] \
            [mpt_clone_bisect [lrange $sorted $half end] $span]]
}

set clone_span [expr {round($::env(MPT_CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set cloned_gates 0
set clones 0
if {$clone_span > 0} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_slgcp*" [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $::env(MPT_CLOCK_GATE_CLONE_NAMES) {
      if {[string match $pattern [$inst getName]]} {
        lappend gates $inst
        break
      }
    }
  }
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set groups [mpt_clone_bisect $sinks $clone_span]
    if {[llength $groups] < 2} {
      continue
    }
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [mpt_clone_point $iterm] px py
        incr x $px
        incr y $py
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$index == 0} {
        # the gate itself moves to the centre of its first part
        $gate setLocation $x $y
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
          set net [[$gate findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$clone findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      incr index
    }
    puts [format "mpt clock gate clones: %s, %d registers in %d parts" [$gate getName] [llength $sinks] [llength $groups]]
    incr cloned_gates
  }
  detailed_placement
}
puts "mpt clock gate clones: $cloned_gates gates copied $clones times, parts of at most $::env(MPT_CLOCK_GATE_SPAN) um"
