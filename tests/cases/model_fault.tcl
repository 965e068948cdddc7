# Planted faults in a model copy and a flat figures copy

lassign $argv mode model_source model_target flat_source flat_target
if {$mode ni {func shift}} {
  puts "model_fault: unknown mode \"$mode\""
  exit 1
}
set source [open $model_source]
set lines [split [read $source] \n]
close $source

# Functional model
# Clock-to-output of snap_out_tdata[5] 200 ps late in both tables
# Setup of snap_in_tdata[7] 200 ps high at the two slowest slews only
# No slew limit on apb_psel
# A load limit of 1 fF on apb_pready, below its load in the constraints
set late_output "snap_out_tdata\[5\]"
set slow_check "snap_in_tdata\[7\]"
set unlimited "apb_psel"
set overloaded "apb_pready"

# Shift model
# Setup of scan_in[3] 200 ps low at every slew
# Clock-to-output of scan_out[6] 200 ps early in both tables
set easy_check "scan_in\[3\]"
set early_output "scan_out\[6\]"

set pin ""
set table ""
set check ""
set planted {delay 0 check 0 limit 0 load 0}
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> check]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);)\s*$} $line -> head values tail]} {
    set values [split $values ,]
    if {$mode eq "func" && $pin eq $late_output && $table in {cell_rise cell_fall}} {
      set values [lmap value $values {format %.5f [expr {$value + 0.200}]}]
      set line "$head[join $values {, }]$tail"
      dict incr planted delay
    } elseif {$mode eq "func" && $pin eq $slow_check && $check eq "setup_rising"} {
      set last [expr {[llength $values] - 1}]
      foreach index [list [expr {$last - 1}] $last] {
        lset values $index [format %.5f [expr {[lindex $values $index] + 0.200}]]
      }
      set line "$head[join $values {, }]$tail"
      dict incr planted check
    } elseif {$mode eq "shift" && $pin eq $early_output && $table in {cell_rise cell_fall}} {
      set values [lmap value $values {format %.5f [expr {$value - 0.200}]}]
      set line "$head[join $values {, }]$tail"
      dict incr planted delay
    } elseif {$mode eq "shift" && $pin eq $easy_check && $check eq "setup_rising"} {
      set values [lmap value $values {format %.5f [expr {$value - 0.200}]}]
      set line "$head[join $values {, }]$tail"
      dict incr planted check
    }
    set table ""
  } elseif {$mode eq "func" && $pin eq $unlimited && [regexp {^\s*max_transition\s*:} $line]} {
    dict incr planted limit
    continue
  } elseif {$mode eq "func" && $pin eq $overloaded && [regexp {^(\s*max_capacitance\s*:)} $line -> head]} {
    set line "$head 0.0010;"
    dict incr planted load
  }
  lappend output $line
}
set expected [dict get {func {delay 2 check 2 limit 1 load 1} shift {delay 2 check 2 limit 0 load 0}} $mode]
if {$planted ne $expected} {
  puts "model_fault: planted $planted in $model_source, expected $expected"
  exit 1
}
set target [open $model_target w]
puts -nonewline $target [join $output \n]
close $target
if {$mode eq "func"} {
  puts "model_fault: $late_output 200 ps late, setup of $slow_check 200 ps high above 1 ns, $unlimited without a slew limit, $overloaded limited to 1 fF in $model_target"
} else {
  puts "model_fault: setup of $easy_check 200 ps low, $early_output 200 ps early in $model_target"
}

# Copy the flat figures
# The functional copy gains a port-to-port path that the model lacks.
file copy -force $flat_source $flat_target
if {$mode eq "func"} {
  set target [open $flat_target a]
  puts $target "expected path snap_in_tvalid snap_out_tvalid max 1.20000"
  close $target
  puts "model_fault: port-to-port path from snap_in_tvalid to snap_out_tvalid added to $flat_target"
} else {
  puts "model_fault: flat figures copied to $flat_target"
}
