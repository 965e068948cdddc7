# Macro keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MPT_HALO)

# Cut the rows around every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place each memory's own cells in front of its pins
# The wrapper's capture registers must sit beside the macro, since the read
# access leaves about 1.4 ns, and its tie cells beside the pins they hold.
# Each cell goes into a few rows in front of the pins, near the macro pin that
# it serves, and stays FIRM so that the placer builds around it.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_llx [[$block getCoreArea] xMin]
set core_lly [[$block getCoreArea] yMin]
set gap [expr {round($halo * $dbu)}]
set depth [expr {$::env(MPT_FENCE_ROWS) * $row_height}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set prefix [string range $name 0 [string last . $name]]

  # Find the rows in front of the pins
  if {[$inst getOrient] eq "MX"} {
    set strip_lly [expr {[$box yMax] + $gap - $core_lly + $row_height - 1}]
    set strip_lly [expr {$core_lly + $strip_lly / $row_height * $row_height}]
  } else {
    set strip_ury [expr {[$box yMin] - $gap - $core_lly}]
    set strip_lly [expr {$core_lly + $strip_ury / $row_height * $row_height - $depth}]
  }
  set strip_rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $strip_lly && [$row_box yMin] < $strip_lly + $depth
        && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set start [expr {$core_llx + ([$box xMin] - $core_llx + $site_width - 1) / $site_width * $site_width}]
      lappend strip_rows [list [$row_box yMin] [$row getOrient] $start]
    }
  }
  if {[llength $strip_rows] != $::env(MPT_FENCE_ROWS)} {
    error "mpt keep-outs: found [llength $strip_rows] full rows in front of $name"
  }

  # Aim each wrapper cell at the macro pin that it shares a net with
  set cells {}
  foreach cell [$block getInsts] {
    if {$cell eq $inst || ![string equal -length [string length $prefix] $prefix [$cell getName]]} {
      continue
    }
    set target [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq $inst} {
          set pin [[$other getMTerm] getBBox]
          set target [expr {[$box xMin] + ([$pin xMin] + [$pin xMax]) / 2}]
        }
      }
    }
    lappend cells [list $target $cell]
  }

  # Pack them into the rows in order of their pins
  foreach entry [lsort -integer -index 0 $cells] {
    lassign $entry target cell
    set width [[$cell getMaster] getWidth]
    set wanted [expr {$core_llx + (($target - $width / 2 - $core_llx) / $site_width) * $site_width}]
    set best -1
    for {set index 0} {$index < [llength $strip_rows]} {incr index} {
      set x [expr {max($wanted, [lindex $strip_rows $index 2])}]
      if {$best < 0 || $x - $wanted < $best_shift} {
        set best $index
        set best_shift [expr {$x - $wanted}]
      }
    }
    lassign [lindex $strip_rows $best] y orient cursor
    set x [expr {max($wanted, $cursor)}]
    if {$x + $width > [$box xMax]} {
      error "mpt keep-outs: the cells of $prefix do not fit in front of its pins"
    }
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lset strip_rows $best 2 [expr {$x + $width}]
  }
  puts [format "mpt keep-outs: %d cells of %s placed in front of its pins" [llength $cells] $prefix]
}

# Find the channels between stacked macros
# Each channel is kept apart from the fence strip of the macro whose pins face it.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set boxes [lsort -integer -index 1 $boxes]
set channels {}
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  lassign $lower llx1 lly1 urx1 ury1 orient1
  lassign $upper llx2 lly2 urx2 ury2 orient2
  set spacing [expr {double($lly2 - $ury1) / $dbu}]
  if {$spacing <= 0 || $spacing >= 2 * $::env(MPT_CHANNEL)} {
    continue
  }
  set bottom $ury1
  set top $lly2
  if {$orient1 eq "MX"} {
    set bottom [expr {$ury1 + $gap + $depth + $row_height}]
  }
  if {$orient2 eq "R0"} {
    set top [expr {$lly2 - $gap - $depth - $row_height}]
  }
  lappend channels [list [expr {max($llx1, $llx2)}] $ury1 [expr {min($urx1, $urx2)}] $lly2 $bottom $top]
}

# Keep the placer out of the channels and their mouths at first
# Every wire between a channel and the band leaves through the channel's two
# ends, and the placer would otherwise fill the channel with logic that talks
# across the macro. The blockages are soft, so repair may still use them.
set mouth [expr {round($::env(MPT_CHANNEL) * $dbu)}]
foreach channel $channels {
  lassign $channel llx lly urx ury bottom top
  foreach {x1 y1 x2 y2} [list [expr {$llx - $mouth}] $lly $llx $ury $llx $bottom $urx $top $urx $lly [expr {$urx + $mouth}] $ury] {
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
  puts [format "mpt keep-outs: channel %.1f um tall at y %.1f blocked softly with its mouths" \
    [expr {double($ury - $lly) / $dbu}] [expr {double($lly) / $dbu}]]
}

# Buffer the west and east ports at their pins
source flow/edge_buffers.tcl
