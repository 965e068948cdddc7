# Clock tree balance

set block [ord::get_db_block]
set window $::mpt_skew_window
set stage_delay $::env(MPT_SKEW_STAGE_DELAY)
set delay_cell $::env(MPT_SKEW_BUFFER)
set max_stages 10

proc mpt_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk the tree below a net and record the earliest and latest sink
# Buffers, inverters and clock gates pass the clock on. Register and memory
# clock pins are the sinks.
proc mpt_subtree {net} {
  global mpt_sink_arrival mpt_subtree_range mpt_children mpt_direct_sinks
  set earliest 1e9
  set latest -1e9
  set children {}
  set direct {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[info exists mpt_sink_arrival($key)]} {
      set arrival $mpt_sink_arrival($key)
      lappend direct [list $key $arrival]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_inv*" $master] \
        || ([string match "sg13g2_slgcp*" $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set child [mpt_output_net $inst]
      if {$child ne "NULL"} {
        lassign [mpt_subtree $child] child_earliest child_latest
        set earliest [expr {min($earliest, $child_earliest)}]
        set latest [expr {max($latest, $child_latest)}]
        lappend children $child
      }
    }
  }
  set mpt_subtree_range([$net getName]) [list $earliest $latest]
  set mpt_children([$net getName]) $children
  set mpt_direct_sinks([$net getName]) $direct
  return [list $earliest $latest]
}

# Delay a net by a chain of buffers in front of its driver
# The chain drives only the driver's input, so the wire of the net keeps
# its strong driver and each stage adds about one buffer's delay.
proc mpt_pad_net {net stages cell} {
  global mpt_padded_cells
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [expr {[string match "sg13g2_slgcp*" [[$driver getMaster] getName]] ? "CLK" : "A"}]
  set box [$driver getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  for {set i 0} {$i < $stages} {incr i} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins "[$driver getName]/$input"] -location $location \
      -buffer_name clk_pad_$mpt_padded_cells -net_name clknet_pad_$mpt_padded_cells
    incr mpt_padded_cells
  }
}

# Pad each subtree whose sinks all arrive early, from the top down
# A subtree is delayed as far as its latest sink allows, so that one chain
# near the root serves many registers, and its branches take the rest.
# Early sinks that share a net with later ones get a buffer of their own.
proc mpt_balance {net shift target latest stage_delay max_stages cell} {
  global mpt_subtree_range mpt_children mpt_direct_sinks mpt_padded_nets mpt_padded_cells
  lassign $mpt_subtree_range([$net getName]) earliest net_latest
  if {$earliest > 1e8} {
    return
  }
  set need [expr {$target - ($earliest + $shift)}]
  set headroom [expr {$latest - ($net_latest + $shift) - 0.05}]
  set stages [expr {min($max_stages, int(floor(min($need + $stage_delay / 2, $headroom) / $stage_delay)))}]
  if {$stages > 0} {
    mpt_pad_net $net $stages $cell
    set shift [expr {$shift + $stages * $stage_delay}]
    incr mpt_padded_nets
  }

  # split off the early sinks of a mixed net
  set early {}
  set early_first 1e9
  set early_last -1e9
  foreach sink $mpt_direct_sinks([$net getName]) {
    lassign $sink key arrival
    if {$arrival + $shift < $target - $stage_delay / 2} {
      lappend early [get_pins $key]
      set early_first [expr {min($early_first, $arrival + $shift)}]
      set early_last [expr {max($early_last, $arrival + $shift)}]
    }
  }
  set group_stages [expr {min($max_stages, int(floor(min($target - $early_first, $latest - $early_last - 0.05) / $stage_delay + 0.5)))}]
  if {[llength $early] > 0 && [llength $early] < [llength $mpt_direct_sinks([$net getName])] + [llength $mpt_children([$net getName])] && $group_stages > 0} {
    set x 0.0
    set y 0.0
    foreach pin $early {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $early] / $dbu}] [expr {$y / [llength $early] / $dbu}]]
    # Take the group's net from the new buffer, because insert_buffer
    # appends a number to the net name that it is given.
    set group_buffer [insert_buffer -buffer_cell $cell -load_pins $early -location $location \
      -buffer_name clk_pad_$mpt_padded_cells -net_name clknet_pad_$mpt_padded_cells]
    set group_net [[[ord::get_db_block] findInst [get_full_name $group_buffer]] findITerm X]
    set group_net [$group_net getNet]
    incr mpt_padded_cells
    if {$group_stages > 1} {
      mpt_pad_net $group_net [expr {$group_stages - 1}] $cell
    }
    incr mpt_padded_nets
  }

  foreach child $mpt_children([$net getName]) {
    mpt_balance $child $shift $target $latest $stage_delay $max_stages $cell
  }
}

# Measure the clock arrival at every sink of clk
proc mpt_sink_arrivals {estimate} {
  global mpt_sink_arrival
  array unset mpt_sink_arrival
  if {$estimate} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  set sinks [all_registers -clock_pins -clock clk]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match "?_CLK" $name]} {
      lappend sinks $pin
    }
  }
  foreach pin $sinks {
    set db_pin [sta::sta_to_db_pin $pin]
    set mpt_sink_arrival([[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]) [get_property $pin arrival_max_rise]
  }
}

# Balance in rounds, measuring again after each
# The first round pads with the nominal stage delay. Later rounds see the
# real delays of the chains and take up what is left.
set estimate $::mpt_clock_estimate
set rounds [expr {$estimate ? 3 : 1}]
set root [[$block findBTerm clk] getNet]
set ::mpt_padded_cells 0

# Pad no branch beyond the ceiling, when one is set
# Without it, each branch is padded up to 0.05 ns short of the latest sink,
# so that one late branch raises about a thousand others to its arrival.
set ceiling 1e9
if {[info exists ::mpt_balance_ceiling]} {
  set ceiling $::mpt_balance_ceiling
}
for {set round 0} {$round < $rounds} {incr round} {
  mpt_sink_arrivals $estimate
  lassign [mpt_subtree $root] earliest latest
  puts [format "mpt clock balance: round %d, sinks from %.3f to %.3f ns, skew %.3f ns" $round $earliest $latest [expr {$latest - $earliest}]]
  set ::mpt_padded_nets 0
  mpt_balance $root 0.0 [expr {$latest - $window}] [expr {min($latest, $ceiling)}] $stage_delay $max_stages $delay_cell
  puts "mpt clock balance: round $round, $::mpt_padded_nets nets padded, $::mpt_padded_cells $delay_cell cells in all"
  if {$::mpt_padded_nets == 0} {
    break
  }
  if {$estimate} {
    detailed_placement
  }
}
if {$estimate} {
  mpt_sink_arrivals 1
  lassign [mpt_subtree $root] earliest latest
  puts [format "mpt clock balance: sinks from %.3f to %.3f ns, skew %.3f ns after balancing" $earliest $latest [expr {$latest - $earliest}]]
}
