# Slew and capacitance repair by pin

# repair_design leaves a few misses on long routed nets, such as a memory
# input at 0.66 ns behind 1 mm of detours around the memories, and a
# register output at 314 fF. Each is mended here on its own pin: a stronger
# driver from the same family, or, where the miss is at a load, a buffer
# beside that load, which then sees only a short wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set load_buffer $::env(MPT_PIN_REPAIR_BUFFER)

# List the pins over their slew or capacitance limit
proc mpt_limit_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set misses {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> found]} {
      set kind $found
    } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit value slack]} {
      if {$kind eq ""} {
        error "pin repair: a miss before any section: $line"
      }
      dict set misses $pin [list $kind $limit $value]
    } elseif {[string trim $line] ne "" && ![regexp {^(Pin|-+|Corner:.*)\s*} [string trim $line]] && ![regexp {^max (fanout)$} [string trim $line]]} {
      error "pin repair: unparsed report line: $line"
    }
  }
  return $misses
}

# Return the next stronger master of a cell's family, or an empty string
proc mpt_stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    return ""
  }
  foreach next {2 4 8 16} {
    set candidate "$family$next"
    if {$next <= $drive || [[ord::get_db] findMaster $candidate] eq "NULL"} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} {
        set usable 0
      }
    }
    if {$usable} {
      return $candidate
    }
  }
  return ""
}

# Mend the misses, a round at a time
set rounds $::env(MPT_PIN_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  set misses [mpt_limit_misses]
  puts "pin repair: round $round, [dict size $misses] pins over their limit"
  if {![dict size $misses]} {
    break
  }
  dict for {name miss} $misses {
    lassign $miss kind limit value
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {

      # Buffer a load beside its pin
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $load_buffer -load_pins $pin \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name pin_repair -net_name pin_repair_net]
      puts "pin repair: $kind $value at $name (limit $limit), $load_buffer [get_full_name $buffer] beside it"
    } else {

      # Strengthen a driver
      set master [[$inst getMaster] getName]
      set stronger [mpt_stronger_master $master]
      if {$stronger eq ""} {
        puts "pin repair: $kind $value at $name (limit $limit), no stronger $master, left"
        continue
      }
      replace_cell [get_cells [$inst getName]] $stronger
      puts "pin repair: $kind $value at $name (limit $limit), $master replaced by $stronger"
    }
  }
}
set left [dict size [mpt_limit_misses]]
puts "pin repair: $left pins over their limit after [expr {$round - 1}] rounds"
