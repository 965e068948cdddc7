# Reset distribution

# Drive each reset from a strong buffer after its test-mode multiplexer
# The synchronizer sits at the reset pin, and the multiplexer alone drove
# the distribution's first wire of about 900 um at a 1.8 ns slew.
set block [ord::get_db_block]
set reset_roots {}
foreach sync [$block getInsts] {
  if {![string match "u_*_reset.second_stage*" [$sync getName]]} {
    continue
  }
  foreach iterm [[[$sync findITerm Q] getNet] getITerms] {
    set mux [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_mux2_*" [[$mux getMaster] getName]]} {
      lappend reset_roots $mux
    }
  }
}
if {[llength $reset_roots] != 2} {
  error "reset tree: found [llength $reset_roots] test-mode reset multiplexers, expected 2"
}

set dbu [$block getDbUnitsPerMicron]
foreach mux $reset_roots {
  replace_cell [get_cells [$mux getName]] $::env(MPT_RESET_MUX_CELL)
  estimate_parasitics -placement
  set net [[$mux findITerm X] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$mux getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(MPT_RESET_BUFFER) -load_pins $pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name [$mux getName]_root -net_name [$net getName]_root]
  puts "reset tree: [$mux getName] drives [llength $pins] loads through $::env(MPT_RESET_BUFFER)"
}
