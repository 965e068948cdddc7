# Filler as grounded wires
read_db $::env(MPT_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The filler floats in silicon. Drawing it as wires of a ground net makes the
# extraction count its coupling as capacitance to ground, which is more than
# floating filler adds, so the timing that follows is a bound.
set net [odb::dbNet_create $block MPT_FILL]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

# read the filler list, written in the stream's units of 1 nm
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set file [open $::env(MPT_FILL_BOXES)]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name left bottom right top
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
    if {$layers($name) eq "NULL" || $layers($name) eq ""} {
      puts "fill_timing: FAIL, no layer $name in the database"
      exit 1
    }
  }
  odb::dbSBox_create $wire $layers($name) \
    [expr {round($left * $scale)}] [expr {round($bottom * $scale)}] \
    [expr {round($right * $scale)}] [expr {round($top * $scale)}] STRIPE
  incr count
  if {$count % 200000 == 0} {
    puts "fill_timing: $count filler boxes"
  }
}
close $file

# refuse an empty list
if {$count == 0} {
  puts "fill_timing: FAIL, $::env(MPT_FILL_BOXES) lists no filler"
  exit 1
}
puts "fill_timing: $count filler boxes as wires of MPT_FILL"
write_db $::env(MPT_FILL_DATABASE)
