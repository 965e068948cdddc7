# West and east input pin capacitance

# Usage: tclsh scripts/check_input_pins.tcl PIN_ORDER RC_FILE LIMIT_FF BUDGET_FF LIB...
# Each west and east input pin must load the facing instance's output with at
# most LIMIT_FF in every model, so that the rest of BUDGET_FF (the load that
# the west and east outputs are signed off to drive) is left for the channel
# wire. The channel length is given in Metal3 at the platform's wire
# capacitance, read from RC_FILE.
lassign $argv order_file rc_file limit_ff budget_ff
set libs [lrange $argv 4 end]
if {![llength $libs]} {
  puts "FAIL no Liberty model given"
  exit 1
}
set failures 0

# Read the edge of every pin
set edge_of [dict create]
set order [open $order_file]
gets $order header
if {$header ne "edge,index,pin,layer,x_um,y_um"} {
  puts "FAIL $order_file: unexpected header '$header'"
  exit 1
}
while {[gets $order line] >= 0} {
  lassign [split $line ,] edge index pin layer
  if {$edge in {west east}} {
    dict set edge_of $pin $edge
  }
}
close $order
if {[dict size $edge_of] == 0} {
  puts "FAIL $order_file lists no west or east pin"
  exit 1
}

# Read the platform's Metal3 capacitance per micron
set metal3_ff ""
set rc [open $rc_file]
while {[gets $rc line] >= 0} {
  if {[regexp {set_layer_rc\s.*-layer\s+Metal3\s.*-capacitance\s+([0-9.eE+-]+)} $line -> value]} {
    set metal3_ff [expr {$value * 1000.0}]
  }
}
close $rc
if {$metal3_ff eq ""} {
  puts "FAIL $rc_file gives no Metal3 capacitance"
  exit 1
}

# Check each model's input pins on the two edges
set overall_worst 0.0
foreach lib $libs {
  set unit ""
  set pin ""
  set direction ""
  set capacitance [dict create]
  set inputs {}
  set model [open $lib]
  while {[gets $model line] >= 0} {
    set line [string trim $line]
    if {[regexp {^capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)} [string tolower $line] -> scale name]} {
      set unit [expr {$name eq "pf" ? $scale * 1000.0 : $scale}]
    } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
      set direction ""
    } elseif {[regexp {^bus\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^direction\s*:\s*(\w+)\s*;} $line -> direction]} {
      if {$direction eq "input" && [dict exists $edge_of $pin] && $pin ni $inputs} {
        lappend inputs $pin
      }
    } elseif {$pin ne "" && [regexp {^capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set capacitance $pin $value
    }
  }
  close $model
  if {$unit eq ""} {
    puts "FAIL $lib: no capacitive_load_unit"
    incr failures
    continue
  }
  dict for {pin edge} $edge_of {
    if {![dict exists $capacitance $pin]} {
      puts "FAIL $lib: $edge pin $pin has no capacitance"
      incr failures
    }
  }
  if {![llength $inputs]} {
    puts "FAIL $lib: no west or east input pin found"
    incr failures
    continue
  }

  # Compare each input with the limit
  set worst 0.0
  set worst_pin ""
  set above 0
  foreach pin $inputs {
    set value [expr {[dict get $capacitance $pin] * $unit}]
    if {$value > $worst} {
      set worst $value
      set worst_pin $pin
    }
    if {$value > $limit_ff + 1e-9} {
      puts [format "FAIL %s: %s pin %s carries %.2f fF, above %.2f fF" $lib [dict get $edge_of $pin] $pin $value $limit_ff]
      incr above
      incr failures
    }
  }
  set overall_worst [expr {max($overall_worst, $worst)}]
  puts [format "input pins: %s: %d west and east inputs, worst %.2f fF on %s, %d above %.2f fF" \
    [file tail $lib] [llength $inputs] $worst $worst_pin $above $limit_ff]
}

# Give the channel that the worst pin leaves
set channel_ff [expr {$budget_ff - $overall_worst}]
puts [format "input pins: %.2f fF of the %.1f fF load is left for the channel, %.0f um of Metal3 at %.3f fF/um" \
  $channel_ff $budget_ff [expr {$channel_ff / $metal3_ff}] $metal3_ff]
if {$failures} {
  puts "input pins: $failures failures"
  exit 1
}
puts "input pins: every west and east input is within $limit_ff fF"
