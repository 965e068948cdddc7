# Planted faults in a model copy and a flat figures copy

lassign $argv model_source model_target flat_source flat_target
set source [open $model_source]
set lines [split [read $source] \n]
close $source

# Clock-to-output of snap_out_tdata[5] 200 ps late in both tables
# Setup of snap_in_tdata[7] 200 ps high at the two slowest slews only
# No slew limit on apb_psel
# A load limit of 1 fF on apb_pready, below its load in the constraints
set late_output "snap_out_tdata\[5\]"
set slow_check "snap_in_tdata\[7\]"
set unlimited "apb_psel"
set overloaded "apb_pready"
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
    if {$pin eq $late_output && $table in {cell_rise cell_fall}} {
      set values [lmap value $values {format %.5f [expr {$value + 0.200}]}]
      set line "$head[join $values {, }]$tail"
      dict incr planted delay
    } elseif {$pin eq $slow_check && $check eq "setup_rising"} {
      set last [expr {[llength $values] - 1}]
      foreach index [list [expr {$last - 1}] $last] {
        lset values $index [format %.5f [expr {[lindex $values $index] + 0.200}]]
      }
      set line "$head[join $values {, }]$tail"
      dict incr planted check
    }
    set table ""
  } elseif {$pin eq $unlimited && [regexp {^\s*max_transition\s*:} $line]} {
    dict incr planted limit
    continue
  } elseif {$pin eq $overloaded && [regexp {^(\s*max_capacitance\s*:)} $line -> head]} {
    set line "$head 0.0010;"
    dict incr planted load
  }
  lappend output $line
}
if {$planted ne {delay 2 check 2 limit 1 load 1}} {
  puts "model_fault: planted $planted in $model_source, expected delay 2, check 2, limit 1 and load 1"
  exit 1
}
set target [open $model_target w]
puts -nonewline $target [join $output \n]
close $target
puts "model_fault: $late_output 200 ps late, setup of $slow_check 200 ps high above 1 ns, $unlimited without a slew limit, $overloaded limited to 1 fF in $model_target"

# A port-to-port path in the flat figures that the model lacks
file copy -force $flat_source $flat_target
set target [open $flat_target a]
puts $target "expected path snap_in_tvalid snap_out_tvalid max 1.20000"
close $target
puts "model_fault: port-to-port path from snap_in_tvalid to snap_out_tvalid added to $flat_target"
