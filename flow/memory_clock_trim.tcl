# Memory clock chains on the extracted wires

# Shorten each memory's clock chain to its capture registers
# The tree step sizes each chain on a placement estimate. In run 014 the
# weight memory's clock came out at 2.77 ns on sign-off's extraction, 0.4 ns
# later than that estimate and after its own capture registers, and set
# the insertion delay. Stages are taken off the memory end of the chain
# until the memory is clocked at least the margin before the registers.
set block [ord::get_db_block]
set margin $::env(MPT_MEMORY_CLOCK_MARGIN)

proc mpt_trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return the latest clock arrival at the registers that capture a memory's read data
proc mpt_capture_arrival {memory} {
  set latest -1e9
  foreach iterm [$memory getITerms] {
    if {![string match "?_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          set master [[$cell getMaster] getName]
          if {[string match "sg13g2_sdfrbpq*" $master]} {
            set arrival [get_property [get_pins "[$cell getName]/CLK"] arrival_max_rise]
            set latest [expr {max($latest, $arrival)}]
          } elseif {[string match "sg13g2_buf*" $master] || [string match "sg13g2_dlygate*" $master]} {
            lappend next [[$cell findITerm X] getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return $latest
}

set removed 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$memory getITerms] {
    if {[string match "?_CLK" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  if {![llength $clock_pins]} {
    error "memory clock trim: [$memory getName] has no connected clock pin"
  }
  set capture [mpt_capture_arrival $memory]
  if {$capture < 0} {
    error "memory clock trim: no capture register found on the read data of [$memory getName]"
  }

  # Take off the last stage while the memory is late
  while {1} {
    set arrival -1e9
    foreach iterm $clock_pins {
      set pin [get_pins "[$memory getName]/[[$iterm getMTerm] getName]"]
      set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    set net [[lindex $clock_pins 0] getNet]
    set stage [mpt_trim_driver $net]
    if {$arrival <= $capture - $margin || $stage eq "NULL" || ![string match "clkbuf_memory_*" [$stage getName]]} {
      break
    }
    set input [[$stage findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    incr removed
    puts [format "memory clock trim: %s at %.3f ns, capture registers at %.3f ns, one stage removed" \
            [$memory getName] $arrival $capture]
  }
  puts [format "memory clock trim: %s at %.3f ns, capture registers at %.3f ns" [$memory getName] $arrival $capture]
}
puts "memory clock trim: $removed stages removed"
