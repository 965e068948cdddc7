# mpt constraints of one mode, resolved on the layout

set mode $::env(MPT_VIEW_MODE)
set views $::env(MPT_VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(MPT_VIEW_DB)
puts "views: $mode constraints on $::env(MPT_VIEW_DB)"

# Load all three corners
# The port budgets refer to the register nearest the mean clock arrival, which
# is chosen here across every corner.
define_corners slow typ fast
set memory_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach {corner cell_corner memory_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        read_liberty -corner $corner $memory_dir/[$master getName]_$memory_corner.lib
      }
    }
  }
  read_spef -corner $corner $views/mpt_$corner.spef
}

# Read the committed constraints as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source constraints/mpt_$mode.sdc
set_propagated_clock [all_clocks]

# Write them out resolved
write_sdc -no_timestamp $views/mpt_$mode.sdc
puts "views: mpt_$mode.sdc written"
