# Planted floorplan faults

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn the top bank of the south stack so that its pins face away from the band
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $banks] 3]]
$bank setPlacementStatus PLACED
$bank setLocationOrient R0

# Move one east pin off the height of its west twin
set bterm [$block findBTerm {snap_out_tdata[5]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {double([$box xMax]) / $dbu}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + 5.04}]
place_pin -pin_name {snap_out_tdata[5]} -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary

# Let signals route on TopMetal1
set ::env(MAX_ROUTING_LAYER) TopMetal1
