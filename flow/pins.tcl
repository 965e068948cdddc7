# Pin placement and pin order

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {double([$die xMin]) / $dbu}]
set die_lly [expr {double([$die yMin]) / $dbu}]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set halo $::env(MPT_HALO)

# Find the band and the west column from the macros
set boxes {}
set stack_llx $die_urx
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set stack_llx [expr {min($stack_llx, double([$box xMin]) / $dbu)}]
  }
}
set boxes [lsort -real -index 0 $boxes]
set band_lo 0.0
set band_hi 0.0
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > $band_hi - $band_lo} {
    set band_lo [lindex $lower 1]
    set band_hi [lindex $upper 0]
  }
}
set column_lo $core_llx
set column_hi [expr {$stack_llx - $halo}]
puts [format "mpt pins: band %.1f to %.1f um, west column %.1f to %.1f um" $band_lo $band_hi $column_lo $column_hi]

# Pair every west pin with its east twin
set west {}
set east {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend west "snap_in_tdata\[$bit\]"
  lappend east "snap_out_tdata\[$bit\]"
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend west "snap_in_tuser\[$bit\]"
  lappend east "snap_out_tuser\[$bit\]"
}
lappend west snap_in_tvalid
lappend east snap_out_tvalid
for {set bit 0} {$bit < 48} {incr bit} {
  lappend west "err_in_data\[$bit\]"
  lappend east "err_out_data\[$bit\]"
}
lappend west err_in_valid err_in_ready
lappend east err_out_valid err_out_ready

set north {apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 12} {incr bit} { lappend north "apb_paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend north "apb_pwdata\[$bit\]" }
lappend north presetn pclk
for {set bit 0} {$bit < 32} {incr bit} { lappend north "apb_prdata\[$bit\]" }
lappend north apb_pready apb_pslverr

# Put clk at the east end, nearest the tree's roots in the band
# This shortens the clock trunk by about 160 um, which took 0.03 ns off the
# latest sink on run 013's placement.
set south {}
for {set bit 0} {$bit < 8} {incr bit} { lappend south "scan_in\[$bit\]" }
lappend south scan_en test_mode rst_n
for {set bit 0} {$bit < 8} {incr bit} { lappend south "scan_out\[$bit\]" }
lappend south clk

# Check that the lists hold every port once
set listed [lsort [concat $west $east $north $south]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$listed ne $ports} {
  error "mpt pins: the pin lists and the ports of mpt differ"
}

# Spread a list evenly over a span, on whole tracks
proc mpt_spread {count low high track} {
  set pitch [expr {floor(($high - $low) / $count / $track) * $track}]
  set start [expr {ceil((($low + $high) / 2.0 - $pitch * ($count - 1) / 2.0) / $track) * $track}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [expr {$start + $index * $pitch}]
  }
  return $places
}

# Write the pin order as the pins are placed
set order_file $::env(RESULTS_DIR)/mpt_pin_order.csv
set order [open $order_file w]
puts $order "edge,index,pin,layer,x_um,y_um"

# Place the west and east pins at equal heights on Metal3
set track [expr {double([[$tech findLayer Metal3] getPitch]) / $dbu}]
set heights [mpt_spread [llength $west] [expr {$band_lo + $halo}] [expr {$band_hi - $halo}] $track]
foreach west_pin $west east_pin $east y $heights {
  place_pin -pin_name $west_pin -layer Metal3 -location [list $die_llx $y] -pin_size {0.8 0.2} -force_to_die_boundary
  place_pin -pin_name $east_pin -layer Metal3 -location [list $die_urx $y] -pin_size {0.8 0.2} -force_to_die_boundary
}
foreach edge {west east} x [list $die_llx $die_urx] {
  set index 0
  foreach pin [set $edge] y $heights {
    puts $order [format "%s,%d,%s,Metal3,%.3f,%.3f" $edge $index $pin $x $y]
    incr index
  }
}

# Place the APB pins over the west column and the south pins under it
set track [expr {double([[$tech findLayer Metal2] getPitch]) / $dbu}]
foreach edge {north south} y [list $die_ury $die_lly] {
  set index 0
  foreach pin [set $edge] x [mpt_spread [llength [set $edge]] $column_lo $column_hi $track] {
    place_pin -pin_name $pin -layer Metal2 -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
    puts $order [format "%s,%d,%s,Metal2,%.3f,%.3f" $edge $index $pin $x $y]
    incr index
  }
}
close $order
puts "mpt pins: [llength $ports] pins placed, order written to $order_file"
