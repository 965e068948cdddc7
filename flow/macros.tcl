# Macro stacks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set channel $::env(MPT_CHANNEL)

# Find the memories by master
set banks {}
set weights {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend banks [$inst getName] }
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend weights [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] < 6 || [llength $weights] != 1} {
  error "mpt macros: expected at least 6 covariance banks and one weight memory, found [llength $banks] and [llength $weights]"
}

# Split the banks between the stacks
# The north stack takes the first half, bank 0 at the top. The south stack
# takes the rest and the weight memory, which sits at the bottom.
set north_count [expr {([llength $banks] + 1) / 2}]
set north [lrange $banks 0 [expr {$north_count - 1}]]
set south [lreverse [lrange $banks $north_count end]]

proc mpt_macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc mpt_snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Place the north stack, pins down
set top $core_ury
foreach name $north {
  lassign [mpt_macro_size $name] width height
  set x [mpt_snap [expr {($core_llx + $core_urx - $width) / 2}] $core_llx $site_width]
  set y [mpt_snap [expr {$top - $height}] $core_lly $row_height]
  puts [format "mpt macros: %s R0 at %.2f %.2f" $name $x $y]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set top [expr {$y - $channel}]
}

# Place the south stack, mirrored so that the pins face up
set bottom $core_lly
foreach name [concat $weights $south] {
  lassign [mpt_macro_size $name] width height
  set x [mpt_snap [expr {($core_llx + $core_urx - $width) / 2}] $core_llx $site_width]
  set y [mpt_snap [expr {$bottom + $row_height - 1e-3}] $core_lly $row_height]
  puts [format "mpt macros: %s MX at %.2f %.2f" $name $x $y]
  place_macro -macro_name $name -location [list $x $y] -orientation MX
  set bottom [expr {$y + $height + $channel}]
}
