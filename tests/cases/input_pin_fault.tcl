# Planted input pin capacitance in a model copy

# Raise the capacitance of one west input pin to 3.6 fF
lassign $argv model_source model_target pin_name
set source [open $model_source]
set lines [split [read $source] \n]
close $source

set pin ""
set planted 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {$pin eq $pin_name && [regexp {^(\s*capacitance\s*:\s*)[0-9.eE+-]+;\s*$} $line -> head]} {
    set line "${head}0.0036;"
    incr planted
  }
  lappend output $line
}
if {$planted != 1} {
  puts "input pin fault: found $planted capacitance lines of $pin_name, expected 1"
  exit 1
}
set target [open $model_target w]
puts -nonewline $target [join $output \n]
close $target
puts "input pin fault: $pin_name set to 3.6 fF in $model_target"
