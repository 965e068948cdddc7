# mpt scan shift timing at the ports, one corner

set corner $::env(MPT_SHIFT_CORNER)
set views $::env(MPT_VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
puts "shift_timing: $corner corner of $::env(MPT_VIEW_DB)"

# Database, libraries and parasitics of the corner
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_db $::env(MPT_VIEW_DB)
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
set memory_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $memory_dir/[$master getName]_$memory_corner.lib
    }
  }
}
read_spef $views/mpt_$corner.spef

# Read the hand-off shift constraints with the clock ports undriven
# The figures count from the clock edge at the clock port, as the Liberty
# models do, so the driving cell is kept off clk and pclk.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $data_inputs} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
  }
}
suppress_message STA 1010
read_sdc $views/mpt_shift.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
source scripts/views_figures.tcl

# Worst figure of one input and check, over both data edges
# The value is positive when the data must be stable that long before
# (setup, recovery) or after (hold, removal) the clock edge at the clock port.
proc port_check {port clock role} {
  set path_delay [expr {$role in {setup recovery} ? "max" : "min"}]
  set worst ""
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks $clock] \
                   -path_delay $path_delay -group_path_count 100 -endpoint_path_count 1] {
      if {[$end is_output_delay] || [$end target_clk] eq "NULL" || [$end check_role] ne $role} {
        continue
      }
      set start [lindex [get_property $end points] 1]
      set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e9}]
      set clock_delay [expr {[$end target_clk_delay] * 1e9}]
      set margin [expr {[$end margin] * 1e9}]
      if {$path_delay eq "max"} {
        set value [expr {$data - $clock_delay + $margin}]
      } else {
        set value [expr {$clock_delay - $data + $margin}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    error "shift_timing: no $role check from $port at a register of $clock"
  }
  return $worst
}

# Latest and earliest clock-to-output of one output, over both data edges
proc port_output {port clock path_delay} {
  set values {}
  foreach transition {rise fall} {
    set value [output_arrival [get_ports $port] [get_clocks $clock] $path_delay $transition]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "shift_timing: no path from $clock to $port"
  }
  return [tcl::mathfunc::$path_delay {*}$values]
}

# Scan ports, resets and scan enable
# Chains 0 to 6 and rst_n belong to clk, chain 7 and presetn to pclk.
set figures {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "pclk"}]
  foreach role {setup hold} {
    lappend figures [list "scan_in\[$chain\]" $clock $role [port_check "scan_in\[$chain\]" $clock $role]]
  }
  lappend figures [list "scan_out\[$chain\]" $clock output_max [port_output "scan_out\[$chain\]" $clock max]]
  lappend figures [list "scan_out\[$chain\]" $clock output_min [port_output "scan_out\[$chain\]" $clock min]]
  puts "shift_timing: chain $chain measured"
}
foreach {port clock} {rst_n clk presetn pclk} {
  foreach role {recovery removal} {
    lappend figures [list $port $clock $role [port_check $port $clock $role]]
  }
  puts "shift_timing: $port measured"
}

# Time rst_n into the synchronous resets as well
# The error chain and the snapshot port registers take the core reset as a
# synchronous reset, so in shift, with the synchronizer bypassed, rst_n also
# has setup and hold checks at their data pins.
foreach role {setup hold} {
  lappend figures [list rst_n clk $role [port_check rst_n clk $role]]
}
puts "shift_timing: rst_n into the synchronous resets measured"

# Time scan enable with its case analysis lifted
# Shift holds scan_en at 1, so it is freed here to time its change at the end
# of the shift. Its input delay refers to clk, and paths into pclk registers
# are bounded by the crossing's maximum delay alone.
unset_case_analysis [get_ports scan_en]
foreach role {setup hold} {
  lappend figures [list scan_en clk $role [port_check scan_en clk $role]]
}
puts "shift_timing: scan_en measured"

# Write the figures
set target [open $::env(MPT_SHIFT_TABLE) w]
puts $target "# mpt scan shift timing, $corner corner, ns from the clock edge at the clock port"
foreach figure $figures {
  lassign $figure port clock kind value
  puts $target [format "%-12s %-5s %-10s %8.3f" $port $clock $kind $value]
}
close $target
puts "shift_timing: [llength $figures] figures written to $::env(MPT_SHIFT_TABLE)"
