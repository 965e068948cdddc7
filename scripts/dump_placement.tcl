# Placement dump for the layout picture
set database $::env(MPT_DATABASE)
set output $::env(MPT_DUMP)

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $output w]

# write the die, every instance and every pin as boxes in um
set die [$block getDieArea]
puts $stream "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $stream "$kind [$inst getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $stream "pin [$bterm getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
  }
}
close $stream
puts "dump_placement: wrote $output"
