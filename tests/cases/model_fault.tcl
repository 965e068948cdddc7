# Late clock-to-output arc in a model copy

lassign $argv source_file target_file port delay
set source [open $source_file]
set lines [split [read $source] \n]
close $source

# Add the delay to the output's cell_rise and cell_fall tables
set inside 0
set table 0
set planted 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $port}]
  }
  if {$inside && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set table 1
  }
  if {$table && [regexp {^(\s*values\(")([^"]+)("\);)\s*$} $line -> head values tail]} {
    set shifted [lmap value [split $values ,] {format %.5f [expr {$value + $delay}]}]
    set line "$head[join $shifted ,]$tail"
    set table 0
    incr planted
  }
  lappend output $line
}
if {$planted != 2} {
  puts "model_fault: found $planted delay tables of $port in $source_file, expected 2"
  exit 1
}
set target [open $target_file w]
puts -nonewline $target [join $output \n]
close $target
puts "model_fault: $port clock-to-output made $delay ns late in $target_file"
