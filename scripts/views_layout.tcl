# mpt abstract and netlist

set views $::env(MPT_VIEW_DIR)
read_db $::env(MPT_VIEW_DB)
puts "views: abstract and netlist of $::env(MPT_VIEW_DB)"

# Abstract
write_abstract_lef -bloat_occupied_layers $views/mpt.lef
puts "views: mpt.lef written"

# Netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/mpt.v
puts "views: mpt.v written without [llength $physical] physical-only cell types"
