# Floorplan and scan check

set results $::env(RESULTS_DIR)
set placed [expr {[info exists ::env(MPT_CHECK_ODB)] ? $::env(MPT_CHECK_ODB) : "$results/3_place.odb"}]
set failures 0

proc fail {item message} {
  global failures
  incr failures
  puts "FAIL $item: $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

puts "check_floorplan: reading $placed"
read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Plant faults for the failing case
if {[info exists ::env(MPT_CHECK_CASE)] && $::env(MPT_CHECK_CASE) ne ""} {
  puts "check_floorplan: planting the faults of $::env(MPT_CHECK_CASE)"
  source $::env(MPT_CHECK_CASE)
}

# Flow settings
puts "check_floorplan: flow settings"
set expected {
  MPT_UTILIZATION 52
  MPT_ASPECT_RATIO 1.3
  MAX_ROUTING_LAYER Metal5
  MPT_SCAN_CHAINS 8
}
dict for {name value} $expected {
  if {![info exists ::env($name)] || $::env($name) != $value} {
    fail settings/$name "is '[expr {[info exists ::env($name)] ? $::env($name) : {}}]', the target is $value"
  }
}
if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
  fail settings/MIN_ROUTING_LAYER "is $::env(MIN_ROUTING_LAYER), signals must be able to use Metal2"
}
foreach cell $::env(FILL_CELLS) {
  if {[string match *decap* $cell]} {
    fail settings/FILL_CELLS "holds the decap cell $cell"
  }
}
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] != [$block getMaxRoutingLayer]} {
  fail settings/routing "the database routes signals up to level [$block getMaxRoutingLayer], not $::env(MAX_ROUTING_LAYER)"
}

# Outline and starting utilization
puts "check_floorplan: outline and utilization"
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - 1.3) > 0.013} {
  fail outline/aspect [format "die is %.1f x %.1f um, %.3f tall to 1 wide" [um [$die dx]] [um [$die dy]] $aspect]
}
set start [odb::dbDatabase_create]
odb::read_db $start $results/2_1_floorplan.odb
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
puts [format "check_floorplan: starting utilization %.1f%%" $utilization]
if {abs($utilization - 52.0) > 1.0} {
  fail outline/utilization [format "%.1f%% at the start, the target is 52%%" $utilization]
}
if {[$start_core xMin] != [$core xMin] || [$start_core yMax] != [$core yMax]} {
  fail outline/core "the placed core differs from the floorplan's"
}

# Macros by master, banks in name order
puts "check_floorplan: macros"
set banks {}
set weights {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend banks [$inst getName]
  } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend weights [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] < 6 || [llength $weights] != 1 || [llength $macros] != [llength $banks] + 1} {
  fail macros/count "[llength $banks] banks, [llength $weights] weight memories and [llength $macros] macros in all"
}
set north_count [expr {([llength $banks] + 1) / 2}]
set north [lrange $banks 0 [expr {$north_count - 1}]]
set south [concat [lrange $banks $north_count end] $weights]

# Stack order, orientation and the side that the pins face
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set previous ""
foreach name $north {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$box yMin] < $middle} {
    fail macros/$name "is [$inst getOrient] at y [um [$box yMin]], north-stack banks are R0 with pins down"
  }
  if {$previous ne "" && [$box yMax] >= [[$previous getBBox] yMin]} {
    fail macros/$name "is not below [$previous getName]"
  }
  set previous $inst
}
set previous ""
foreach name $south {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MX" || [$box yMax] > $middle} {
    fail macros/$name "is [$inst getOrient] at y [um [$box yMin]], south-stack memories are MX with pins up"
  }
  if {$previous ne "" && [$box yMax] >= [[$previous getBBox] yMin]} {
    fail macros/$name "is not below [$previous getName]"
  }
  set previous $inst
}

# Room in front of every pin edge
# Each macro's pins face either a channel of at least 50 um or the band.
foreach inst $macros {
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set room [expr {$pins_up ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_up && [$other_box yMin] >= [$box yMax]} {
      set room [expr {min($room, [$other_box yMin] - [$box yMax])}]
    }
    if {!$pins_up && [$other_box yMax] <= [$box yMin]} {
      set room [expr {min($room, [$box yMin] - [$other_box yMax])}]
    }
  }
  if {[um $room] < 50.0} {
    fail macros/[$inst getName] [format "has %.1f um in front of its pins" [um $room]]
  }
}

# Centred stacks
set west_column [$core dx]
set east_column [$core dx]
foreach inst $macros {
  set box [$inst getBBox]
  set west_column [expr {min($west_column, [$box xMin] - [$core xMin])}]
  set east_column [expr {min($east_column, [$core xMax] - [$box xMax])}]
}
if {abs([um $west_column] - [um $east_column]) > 50.0} {
  fail macros/centred [format "columns of %.1f and %.1f um" [um $west_column] [um $east_column]]
}

# Halos and mouth blockages
puts "check_floorplan: keep-outs"
set halo [expr {round($::env(MPT_HALO) * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      fail keepouts/[$row getName] "reaches into the halo of [$inst getName]"
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 3 * ([llength $macros] - 2)} {
  fail keepouts/channels "$soft soft blockages for [expr {[llength $macros] - 2}] channels and their mouths"
}

# Memory wrapper cells in front of their pins
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round($::env(MPT_HALO) * [$block getDbUnitsPerMicron]) + ($::env(MPT_FENCE_ROWS) + 1) * $row_height}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set prefix [string range $name 0 [string last . $name]]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  foreach cell [$block getInsts] {
    if {$cell eq $inst || ![string equal -length [string length $prefix] $prefix [$cell getName]]} {
      continue
    }
    set cell_box [$cell getBBox]
    set distance [expr {$pins_up ? [$cell_box yMin] - [$box yMax] : [$box yMin] - [$cell_box yMax]}]
    if {$distance < 0 || $distance > $reach || [$cell_box xMin] < [$box xMin] || [$cell_box xMax] > [$box xMax]} {
      fail keepouts/[$cell getName] "is not in front of the pins of $name"
    }
  }
}

# Pin sides, offsets and layers
puts "check_floorplan: pins"
set west {}
set east {}
foreach bus {snap_in_tdata snap_in_tuser err_in_data} twin {snap_out_tdata snap_out_tuser err_out_data} width {160 7 48} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west "$bus\[$bit\]"
    lappend east "$twin\[$bit\]"
  }
}
lappend west snap_in_tvalid err_in_valid err_in_ready
lappend east snap_out_tvalid err_out_valid err_out_ready

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set band_lo [$core yMin]
set band_hi [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_lo [expr {max($band_lo, [$box yMax])}]
  } else {
    set band_hi [expr {min($band_hi, [$box yMin])}]
  }
}
foreach west_pin $west east_pin $east {
  set west_place [pin_place $west_pin]
  set east_place [pin_place $east_pin]
  if {[llength $west_place] != 3 || [llength $east_place] != 3} {
    fail pins/$west_pin "it or $east_pin is missing or has more than one shape"
    continue
  }
  lassign $west_place west_layer west_x west_y
  lassign $east_place east_layer east_x east_y
  if {$west_x > [$core xMin] || $east_x < [$core xMax]} {
    fail pins/$west_pin "is not on the west edge with $east_pin on the east edge"
  }
  if {$west_y != $east_y || $west_layer ne $east_layer || $west_layer ne "Metal3"} {
    fail pins/$west_pin [format "is on %s at y %.3f, %s on %s at y %.3f" $west_layer [um $west_y] $east_pin $east_layer [um $east_y]]
  }
  if {$west_y < $band_lo || $west_y > $band_hi} {
    fail pins/$west_pin [format "at y %.1f is outside the band %.1f to %.1f" [um $west_y] [um $band_lo] [um $band_hi]]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $west || $name in $east} {
    continue
  }
  set place [pin_place $name]
  if {[llength $place] != 3} {
    fail pins/$name "is missing or has more than one shape"
    continue
  }
  lassign $place layer x y
  set side [expr {[string match apb_* $name] || $name in {pclk presetn} ? "north" : "south"}]
  set edge_y [expr {$side eq "north" ? [$die yMax] : [$die yMin]}]
  if {abs($y - $edge_y) > [$core yMin] - [$die yMin] || $x > [$core xMin] + $west_column} {
    fail pins/$name [format "at %.1f %.1f is not on the %s edge over the west column" [um $x] [um $y] $side]
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
    fail pins/$name "is on $layer, above Metal5"
  }
}

# Power grid layers and memory straps
puts "check_floorplan: power grid"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail grid/$net_name "has no special net"
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {Metal1 Metal5 TopMetal1}} {
        fail grid/$net_name "has a strap on $layer"
      }
      if {$layer eq "TopMetal1" && [$wire getDX] > [$wire getDY]} {
        fail grid/$net_name "has a level TopMetal1 strap"
      }
      if {$layer eq "Metal5"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set crossing 0
    foreach strap $straps {
      lassign $strap llx lly urx ury
      set overlap [expr {min($urx, [$box xMax]) - max($llx, [$box xMin])}]
      if {$overlap > 0.9 * [$box getDX] && $lly >= [$box yMin] && $ury <= [$box yMax]} {
        incr crossing
      }
    }
    if {$crossing < 4} {
      fail grid/$net_name "crosses [$inst getName] with $crossing Metal5 straps"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail grid/[$inst getName] "[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail grid/$net_name "has a block pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# Scan chains
puts "check_floorplan: scan chains"

# Follow a net through buffers to its loads
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend loads {*}[net_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Trace a net back through buffers and clock gates to a port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set flops $inst [clock_root [[$inst findITerm CLK] getNet]]
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    fail scan/[$inst getName] "is a flop without scan"
  }
}
if {$stitched == 0} {
  fail scan/stitched "no chain is stitched"
}

set enable [[$block findBTerm scan_en] getNet]
set enabled {}
foreach load [net_loads $enable] {
  if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SCE"} {
    dict set enabled [$load getInst] 1
  }
}

set chained {}
set definition [open $results/mpt_scan_chains.txt]
set written [read $definition]
close $definition
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set clocks {}
  set ended 0
  while {!$ended && $net ne "NULL"} {
    set next "NULL"
    foreach load [net_loads $net] {
      if {[string match *dbBTerm $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq "NULL" || [dict exists $chained $next]} {
      break
    }
    lappend chain $next
    dict set chained $next $index
    dict set clocks [dict get $flops $next] 1
    if {![dict exists $enabled $next]} {
      fail scan/[$next getName] "SCE is not on scan_en"
    }
    set net [[$next findITerm Q] getNet]
  }
  set clock [expr {$index == 7 ? "pclk" : "clk"}]
  if {!$ended} {
    fail scan/chain$index "does not reach scan_out\[$index\] from scan_in\[$index\]"
  }
  if {[dict keys $clocks] ne [list $clock]} {
    fail scan/chain$index "is clocked by '[dict keys $clocks]', not by $clock alone"
  }
  puts "check_floorplan: chain $index on $clock, [llength $chain] flops"
  if {![string match "*chain $index clock $clock * length [llength $chain]*" $written]} {
    fail scan/chain$index "differs from the chain definition in mpt_scan_chains.txt"
  }

  # The last flop must not be a synchronizer's first stage
  set last [lindex $chain end]
  if {$last ne ""} {
    set foreign 0
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {([dict exists $flops $driver] && [dict get $flops $driver] ne $clock)
            || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
          set foreign 1
        }
      }
    }
    set stage_loads {}
    foreach load [net_loads [[$last findITerm Q] getNet]] {
      if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "D"} {
        lappend stage_loads $load
      }
    }
    if {$foreign && [llength $stage_loads] == 1} {
      fail scan/chain$index "ends on the synchronizer first stage [$last getName]"
    }
  }
}
if {[dict size $chained] != [dict size $flops]} {
  fail scan/unchained "[expr {[dict size $flops] - [dict size $chained]}] of [dict size $flops] scan flops are in no chain"
}

# Verdict
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
