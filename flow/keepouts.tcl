# Macro keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MPT_HALO)

# Cut the rows around every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Find the channels between stacked macros
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set boxes [lsort -integer -index 1 $boxes]
set channels {}
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  lassign $lower llx1 lly1 urx1 ury1
  lassign $upper llx2 lly2 urx2 ury2
  set gap [expr {double($lly2 - $ury1) / $dbu}]
  if {$gap > 0 && $gap < 2 * $::env(MPT_CHANNEL)} {
    lappend channels [list [expr {max($llx1, $llx2)}] $ury1 [expr {min($urx1, $urx2)}] $lly2]
  }
}

# Keep the placer out of the channel mouths at first
# Every wire between a channel and the band leaves through the channel's two
# ends, and the placer would otherwise crowd logic there. The blockages are
# soft, so legalization and repair may still use them.
set mouth [expr {round($::env(MPT_CHANNEL) * $dbu)}]
foreach channel $channels {
  lassign $channel llx lly urx ury
  set west [odb::dbBlockage_create $block [expr {$llx - $mouth}] $lly $llx $ury]
  $west setSoft
  set east [odb::dbBlockage_create $block $urx $lly [expr {$urx + $mouth}] $ury]
  $east setSoft
  puts [format "mpt keep-outs: channel %.1f um tall at y %.1f, mouths blocked softly" \
    [expr {double($ury - $lly) / $dbu}] [expr {double($lly) / $dbu}]]
}
