# Die and core from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
# Synthesis buffers are left out, because the floorplan step removes them
# right after the core is drawn. A tie cell counts once for every pin that it
# drives, because the same step gives each tied pin a tie cell of its own.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        set cell_area [expr {$cell_area + $loads * $area}]
      }
    }
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "mpt floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core at the starting utilization
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(MPT_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(MPT_ASPECT_RATIO))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Round the height to the nearest row
# Rounding up added up to one row above the starting utilization's area,
# which put run 016's die 4,093 um2 over the outline's goal.
set core_height [expr {round($core_width * $::env(MPT_ASPECT_RATIO) / $row_height) * $row_height}]

# Keep a margin of whole sites and rows
# Whole sites and rows keep the cells on the routing tracks, which start at
# the die origin.
set margin_x [expr {ceil($::env(MPT_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(MPT_CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "mpt floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
