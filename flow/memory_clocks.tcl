# Memory clock pins

set block [ord::get_db_block]
set margin $::env(MPT_MEMORY_CLOCK_MARGIN)
set stage_delay $::env(MPT_MEMORY_CLOCK_STAGE_DELAY)

proc mpt_is_clock_gate {inst} {
  return [string match "sg13g2_slgcp*" [[$inst getMaster] getName]]
}

proc mpt_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Time the tree as it stands
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each memory ahead of its capture registers
# The memory's clock joins the free-running net in front of the clock gate
# of its capture registers, through a short buffer chain beside the memory,
# so that it arrives shortly before them.
set hung {}
foreach entry $::mpt_memory_clock_pins {
  lassign $entry inst_name pin_name old_net
  if {[lsearch -exact $hung $inst_name] >= 0} {
    continue
  }
  set memory [$block findInst $inst_name]

  # find a capture register on the read data
  set register NULL
  foreach iterm [$memory getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && $register eq "NULL"} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          if {[string match "sg13g2_sdfrbpq*" [[$cell getMaster] getName]]} {
            set register $cell
            break
          }
          if {[string match "sg13g2_buf*" [[$cell getMaster] getName]]} {
            lappend next [[$cell findITerm X] getNet]
          }
        }
        if {$register ne "NULL"} {
          break
        }
      }
      set frontier $next
    }
    if {$register ne "NULL"} {
      break
    }
  }
  if {$register eq "NULL"} {
    error "mpt memory clocks: no capture register found on the read data of $inst_name"
  }

  # walk up the register's clock to the net in front of its gate
  set net [[$register findITerm CLK] getNet]
  set source NULL
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [mpt_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[mpt_is_clock_gate $driver]} {
      set source [[$driver findITerm CLK] getNet]
      break
    }
    set net [[lindex [concat [$driver findITerm A]] 0] getNet]
  }
  if {$source eq "NULL"} {
    error "mpt memory clocks: the capture registers of $inst_name have no clock gate"
  }

  # size the chain from the arrivals at the gate and at the register
  set gate_arrival [get_property [get_pins [$driver getName]/CLK] arrival_max_rise]
  set capture_arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  set stages [expr {max(1, int(floor(($capture_arrival - $margin - $gate_arrival) / $stage_delay)))}]

  # place a buffer beside the memory and connect its clock pins
  set box [$memory getBBox]
  set pin_box [[$memory findITerm [lindex $entry 1]] getBBox]
  set x [expr {double([$pin_box xMin]) / [$block getDbUnitsPerMicron]}]
  set y [expr {double([$pin_box yMin]) / [$block getDbUnitsPerMicron]}]
  set output $source
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clkbuf_memory_[llength $hung]_$stage"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MPT_MEMORY_CLOCK_BUFFER)] $name]
    $buffer setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $output
    set output [odb::dbNet_create $block "clknet_memory_[llength $hung]_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
  }
  foreach other $::mpt_memory_clock_pins {
    if {[lindex $other 0] eq $inst_name} {
      [$memory findITerm [lindex $other 1]] connect $output
    }
  }
  puts "mpt memory clocks: $inst_name hung on [$source getName] through $stages buffers, gate at [format %.3f $gate_arrival] ns, capture register [$register getName] at [format %.3f $capture_arrival] ns"
  lappend hung $inst_name
}
