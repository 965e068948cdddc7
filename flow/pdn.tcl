# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Keep the edge buffers from sizing
# global_connect skips a dont_touch cell, so the flag is set only once their
# supply pins are connected.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match edge_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1 and upright TopMetal1 straps, which are also the block's
# supply pins. Metal5 stays free for signals over the band and columns.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid
# The memories' supply pins run upright on Metal4, so level Metal5 straps
# cross every one of them and reach the TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary -halo 1.0
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
