# Planted faults in copies of the hand-off abstract and constraints

lassign $argv lef_source lef_target sdc_source sdc_target port

# Remove the gate area of one input pin
set source [open $lef_source]
set lines [split [read $source] \n]
close $source
set output {}
set pin ""
set removed 0
foreach line $lines {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {$pin eq $port && [regexp {^\s*ANTENNA(MODEL|GATEAREA)\s} $line]} {
    incr removed
    continue
  }
  lappend output $line
}
if {$removed != 2} {
  puts "handoff_faults: found $removed antenna lines of $port in $lef_source, expected 2"
  exit 1
}
set target [open $lef_target w]
puts -nonewline $target [join $output \n]
close $target
puts "handoff_faults: gate area of $port removed in $lef_target"

# Name a library by its path on this machine
set source [open $sdc_source]
set text [read $source]
close $source
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set target [open $sdc_target w]
puts -nonewline $target $text
puts $target "set_driving_cell -lib_cell sg13g2_buf_4 -library $library -pin X \[get_ports {$port}\]"
close $target
puts "handoff_faults: library path added to $sdc_target"
