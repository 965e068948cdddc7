# Clock balance pads on the extracted wires

# Take pads off the path of the latest sink
# The tree step pads early branches on a placement estimate. In run 018 a
# register branch under one of its pads came out at 2.876 ns on sign-off's
# extraction, past the insertion limit, because the routed clock wires to
# its leaves are twice as long as the estimate. The lowest pad on the
# latest sink's path is removed, one at a time, until that sink arrives by
# the target. The balance that follows pads the branches that this leaves
# early.
set block [ord::get_db_block]
set target $::env(MPT_ECO_INSERTION_TARGET)
set removal_limit 12

proc mpt_pad_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the latest clock sink of clk and its arrival
proc mpt_latest_sink {} {
  set sinks [all_registers -clock_pins -clock clk]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
    if {[string match "?_CLK" [get_property $pin lib_pin_name]]} {
      lappend sinks $pin
    }
  }
  set latest -1e9
  set latest_pin ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
  }
  return [list $latest_pin $latest]
}

# Return the pads on the clock path to a sink, lowest first
# Buffers, inverters and clock gates pass the clock on.
proc mpt_path_pads {pin} {
  set pads {}
  set iterm [sta::sta_to_db_pin $pin]
  while {[$iterm getNet] ne "NULL"} {
    set driver [mpt_pad_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "clk_pad_*" [$inst getName]]} {
      lappend pads $inst
    }
    if {[string match "sg13g2_buf*" $master] || [string match "sg13g2_inv*" $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match "sg13g2_slgcp*" $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $pads
}

set removed 0
while {1} {
  lassign [mpt_latest_sink] pin latest
  if {$latest <= $target} {
    break
  }
  set pads [mpt_path_pads $pin]
  if {![llength $pads]} {
    puts [format "clock pad trim: latest sink %s at %.3f ns has no pad on its path" [get_full_name $pin] $latest]
    break
  }
  if {$removed >= $removal_limit} {
    puts [format "clock pad trim: latest sink %s at %.3f ns after %d pads removed" [get_full_name $pin] $latest $removed]
    break
  }

  # Connect the pad's loads to its input
  set pad [lindex $pads 0]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts [format "clock pad trim: latest sink %s at %.3f ns, %s removed" [get_full_name $pin] $latest [$pad getName]]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  incr removed
}
puts [format "clock pad trim: %d pads removed, latest sink at %.3f ns" $removed $latest]
