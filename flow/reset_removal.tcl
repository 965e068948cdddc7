# Reset removal in scan shift

# Refuse estimated parasitics
# The timer is cleared below, and only the SPEF files are read back.
if {[est::have_estimated_parasitics]} {
  error "reset removal: the session holds estimated parasitics, which clearing the timer would lose"
}

# Keep the functional constraints
set functional_sdc $::env(OBJECTS_DIR)/reset_removal_func.sdc
write_sdc -no_timestamp $functional_sdc

# Read the shift constraints alone
# Read over the functional constraints, they would keep the false hold path
# from rst_n. read_sdc -mode replaces the first mode and crashes while it
# deletes that mode's exceptions, and OpenSTA crashes some time after an
# input delay with a reference pin is deleted. The timer is therefore
# cleared, which drops the parasitics too. They are read before the
# constraints, which measure the clock tree, and again after them, as
# sign-off does.
puts "reset removal: reading $::env(MPT_SHIFT_SDC)"
set parasitics $::env(MPT_ECO_PARASITICS)
sta::clear_sta
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
set ::clock_tree_built 1
read_sdc $::env(MPT_SHIFT_SDC)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# Report the checks from the reset ports and return the pins below the margin
proc reset_checks {label margin} {
  set short {}
  foreach port $::env(MPT_RESET_PORTS) {
    foreach corner {slow fast} {

      # Removal and hold
      set slacks {}
      foreach end [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner \
                     -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
      }
      if {![dict size $slacks]} {
        error "reset removal: $port starts no removal or hold check at the $corner corner"
      }
      set below 0
      dict for {pin slack} $slacks {
        if {$slack < $margin} {
          puts [format "reset removal: %s, %s, %s %.3f ns" $label $corner $pin $slack]
          incr below
          if {$pin ni $short} {
            lappend short $pin
          }
        }
      }
      set worst [tcl::mathfunc::min {*}[dict values $slacks]]

      # Recovery and setup
      set ends [find_timing_paths -from [get_ports $port] -path_delay max -scenes $corner -sort_by_slack]
      if {![llength $ends]} {
        error "reset removal: $port starts no recovery or setup check at the $corner corner"
      }
      set recovery [sta::time_sta_ui [[lindex $ends 0] slack]]
      if {$recovery < 0} {
        error [format "reset removal: recovery from %s has %.3f ns of slack at the %s corner" $port $recovery $corner]
      }
      puts [format "reset removal: %s, %s, %s, removal and hold %.3f ns worst, %d of %d below %.3f ns, recovery and setup %.3f ns worst" \
              $label $port $corner $worst $below [dict size $slacks] $margin $recovery]
    }
  }
  return $short
}

# Find the reset pins below the margin
set margin $::env(MPT_RESET_REMOVAL_MARGIN)
set short [reset_checks before $margin]

# Delay the branch to those pins
# Each stage is inserted between the pins and the stage before, so the other
# loads of the reset net keep their timing. It is placed at the centre of the
# pins and legalized with the other new cells of the ECO.
set cell $::env(MPT_RESET_DELAY_CELL)
set stage_limit $::env(MPT_RESET_REMOVAL_STAGES)
puts "reset removal: up to $stage_limit stages of $cell for a margin of $margin ns"
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set stages 0
set added {}
while {[llength $short] && $stages < $stage_limit} {
  incr stages
  set branches {}
  foreach pin $short {
    dict lappend branches [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net pins} $branches {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($microns) / [llength $pins]}]
      set y [expr {$y + $pin_y / double($microns) / [llength $pins]}]
    }
    set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
                 -buffer_name reset_delay -net_name reset_delayed]
    lappend added [get_full_name $delay]
    puts [format "reset removal: stage %d, %s (%s) at (%.1f, %.1f) um on %s to %s" \
            $stages [get_full_name $delay] $cell $x $y $net [join $pins {, }]]
  }
  set short [reset_checks "stage $stages" $margin]
}

# Stop the ECO if a pin stays below the margin
if {[llength $short]} {
  error "reset removal: [llength $short] pins below $margin ns after $stages stages of $cell"
}
puts "reset removal: [llength $added] cells added, [join $added {, }]"

# Read the functional constraints back
# The session holds no estimated parasitics, so reading the SPEF files again
# restores what it had. Each net that the ECO has changed warns of its moved
# pins (STA-1651).
sta::clear_sta
read_sdc $functional_sdc
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
puts "reset removal: functional constraints read back"
report_worst_slack -max
report_worst_slack -min
