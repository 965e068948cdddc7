# Port timing figures

# Worst check of an input against a clock
# Setup is the data delay from the port less the capture clock delay plus the
# check, and hold is the reverse. Both count from the clock edge at the clock
# port, in ns, with the derates of the constraints. The data delay includes
# the port's driving cell and net, or starts behind them with past_driver set.
# An empty result means that no path ends at a register of the clock.
proc input_check {port clock check transition {past_driver 0}} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${transition}_from $port -to $clock -path_delay $path_delay \
                 -group_path_count 8 -endpoint_path_count 1] {
    if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
      continue
    }
    if {$past_driver} {
      set start [lindex [get_property $end points] 1]
    } else {
      set start [[$end path] start_path]
    }
    set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e9}]
    set clock_delay [expr {[$end target_clk_delay] * 1e9}]
    set margin [expr {[$end margin] * 1e9}]
    if {$check eq "setup"} {
      set value [expr {$data - $clock_delay + $margin}]
    } else {
      set value [expr {$clock_delay - $data + $margin}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Latest or earliest arrival at an output after a launching clock edge
proc output_arrival {port clock path_delay transition} {
  set worst ""
  foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay $path_delay \
                 -group_path_count 8 -endpoint_path_count 4] {
    set start [[$end path] start_path]
    if {[$start pin] ne "NULL" && [[$start pin] is_top_level_port]} {
      continue
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> launch edge]} {
      error "figures: no launching clock in the path tag [[$end path] tag]"
    }
    set edge_time [[sta::find_clock $launch] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    set value [expr {([$end data_arrival_time] - $edge_time) * 1e9}]
    if {$worst eq "" || ($path_delay eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Delays of port-to-port paths, as {from to path_delay} and value
proc port_paths {} {
  set found {}
  foreach path_delay {max min} {
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] \
                   -path_delay $path_delay -group_path_count 10000 -endpoint_path_count 1] {
      set start [[$end path] start_path]
      set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e9}]
      dict set found [list [get_full_name [$start pin]] [get_full_name [$end pin]] $path_delay] $data
    }
  }
  return $found
}
