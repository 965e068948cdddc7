# Reset distribution

# Drive each reset from a strong buffer after its test-mode multiplexer
# The synchronizer sits at the reset pin, and the multiplexer alone drove
# the distribution's first wire of about 900 um at a 1.8 ns slew. The
# multiplexer is the one logic cell that the synchronizer's last stage
# drives besides its own scan input and the next scan flop. Synthesis maps it
# to a mux2 cell, which is made stronger here, or, where it shares the test
# mode select with the edge ports' reset, to an and-or cell, which is kept.
set block [ord::get_db_block]
set reset_roots {}
foreach sync [$block getInsts] {
  if {![string match "u_*_reset.second_stage*" [$sync getName]]} {
    continue
  }
  set found {}
  foreach iterm [[[$sync findITerm Q] getNet] getITerms] {
    set mux [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[string match "sg13g2_mux2_*" [[$mux getMaster] getName]] || [string match "sg13g2_a21o_*" [[$mux getMaster] getName]]} {
      lappend found $mux
    }
  }
  if {[llength $found] != 1} {
    error "reset tree: [$sync getName] drives [llength $found] test-mode multiplexers, expected 1"
  }
  lappend reset_roots {*}$found
}
if {[llength $reset_roots] != 2} {
  error "reset tree: found [llength $reset_roots] test-mode reset multiplexers, expected 2"
}

set dbu [$block getDbUnitsPerMicron]
foreach mux $reset_roots {
  if {[string match "sg13g2_mux2_*" [[$mux getMaster] getName]]} {
    replace_cell [get_cells [$mux getName]] $::env(MPT_RESET_MUX_CELL)
  }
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
