# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(MPT_SCAN_CHAINS)

# Trace a clock net back to its port
# Clock gates pass CLK and buffers pass A. Nothing else may stand in a clock
# path before the tree is built.
proc mpt_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [mpt_clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {$root ni {clk pclk}} {
    error "mpt scan: [$inst getName] is clocked from '$root', not from clk or pclk"
  }
  dict set flops $inst $root
}

# Find synchronizer stages
# A first stage takes its D from a flop on the other clock, from a constant in
# the APB reset synchronizer, or from a reset port through buffers in the core
# reset synchronizer, and its Q feeds exactly one flop of the same clock. The stages stay together in one chain, first stage first, so that no
# chain can end on a first stage.
proc mpt_from_reset_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::env(MPT_RESET_PORTS)}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc mpt_next_stage {inst flops} {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {![dict exists $flops $next] || [dict get $flops $next] ne [dict get $flops $inst]} {
    return ""
  }
  return $next
}

set segments {}
set later_stages {}
dict for {inst root} $flops {
  set foreign [mpt_from_reset_port [[$inst findITerm D] getNet]]
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[dict exists $flops $driver] && [dict get $flops $driver] ne $root} {
        set foreign 1
      }
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set foreign 1
      }
    }
  }
  set next [mpt_next_stage $inst $flops]
  if {!$foreign || $next eq ""} {
    continue
  }
  set segment [list $inst $next]
  set next [mpt_next_stage $next $flops]
  if {$next ne ""} {
    lappend segment $next
  }
  dict set segments $inst $segment
  foreach stage [lrange $segment 1 end] {
    dict set later_stages $stage 1
  }
}
puts "mpt scan: [dict size $segments] synchronizers kept whole"

# Group flops into units at the place of their first flop
set strip [expr {5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set units {clk {} pclk {}}
dict for {inst root} $flops {
  if {[dict exists $later_stages $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $segments $inst]} {
    set members [dict get $segments $inst]
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend units $root [list $row $key $members]
}

# Order each clock's units in a serpentine from the south edge
foreach root {clk pclk} {
  dict set units $root [lsort -integer -index 1 [dict get $units $root]]
  dict set units $root [lsort -integer -index 0 [dict get $units $root]]
}

# Cut the clk units into chains of equal length
# The last chain takes every pclk flop, so no chain mixes clocks.
set chains {}
set clk_units [dict get $units clk]
set clk_flops 0
foreach unit $clk_units {
  incr clk_flops [llength [lindex $unit 2]]
}
set clk_chains [expr {$chain_count - 1}]
set chain {}
set filled 0
foreach unit $clk_units {
  lappend chain {*}[lindex $unit 2]
  incr filled [llength [lindex $unit 2]]
  if {$filled >= $clk_flops * ([llength $chains] + 1) / $clk_chains && [llength $chains] < $clk_chains - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
set chain {}
foreach unit [dict get $units pclk] {
  lappend chain {*}[lindex $unit 2]
}
lappend chains $chain

# Place a port buffer beside a scan port
# Each scan port gets its own buffer, as every other port has one from the
# flow's port buffering, which ran before the chains existed.
proc mpt_port_buffer {block port name} {
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain from its scan_in to its scan_out port
set enable_net [[$block findBTerm scan_en] getNet]
set definition [open $::env(RESULTS_DIR)/mpt_scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set buffer [mpt_port_buffer $block $scan_in "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $previous
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Free the port from its tie cell
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "mpt scan: scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  set buffer [mpt_port_buffer $block $scan_out "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  [$buffer findITerm X] connect $port_net
  $scan_out connect $port_net

  set root [dict get $flops [lindex $chain 0]]
  puts "mpt scan: chain $index on $root, [llength $chain] flops"
  puts $definition "chain $index clock $root scan_in scan_in\[$index\] scan_out scan_out\[$index\] length [llength $chain]"
  foreach inst $chain {
    puts $definition "  [$inst getName]"
  }
  incr index
}
close $definition
