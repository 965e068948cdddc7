# Reset distribution

# Drive each reset from a strong buffer after its test-mode multiplexer
# The synchronizer sits at the reset pin, and the multiplexer alone drove
# the distribution's first wire of about 900 um at a 1.8 ns slew. Synthesis
# maps the multiplexer to a mux2 cell, which is made stronger here, or to a
# short chain of gates (an and-or cell, or a nor, an and-or and an inverter),
# whose last cell is kept. The chain is followed from the synchronizer's last
# stage through single logic loads, leaving out scan inputs, to the first net
# that fans out or feeds a buffer.
set block [ord::get_db_block]
set reset_roots {}
foreach sync [$block getInsts] {
  if {![string match "u_*_reset.second_stage*" [$sync getName]] || [$sync findITerm Q] eq "NULL"} {
    continue
  }
  set net [[$sync findITerm Q] getNet]
  set root ""
  for {set step 0} {$step < 4} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set cell [[lindex $loads 0] getInst]
    set master [[$cell getMaster] getName]
    if {[string match "sg13g2_*df*" $master] || [string match "sg13g2_dl*" $master]
        || [string match "sg13g2_slgcp*" $master] || [string match "sg13g2_buf*" $master]} {
      break
    }
    set outputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      break
    }
    set root $cell
    set net [[lindex $outputs 0] getNet]
  }
  if {$root eq ""} {
    error "reset tree: [$sync getName] drives no test-mode multiplexer"
  }
  puts "reset tree: [$sync getName] reaches its reset net through [$root getName] ([[$root getMaster] getName])"
  lappend reset_roots $root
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
  set net ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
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
