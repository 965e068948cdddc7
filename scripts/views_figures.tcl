# Port timing figures

# Read constraints with the input drivers held back
# OpenSTA keeps a driving cell over any later set_input_transition and has no
# command to remove one. The drivers of the constraints are therefore only
# recorded here and set by apply_input_drivers, after every condition that
# sets an input slew instead. Loads are set and recorded.
proc read_port_constraints {script} {
  set ::constraint_drivers {}
  set ::constraint_loads {}
  rename set_driving_cell set_driving_cell_now
  rename set_load set_load_now
  proc set_driving_cell {args} {
    lappend ::constraint_drivers $args
  }
  proc set_load {args} {
    lappend ::constraint_loads $args
    set_load_now {*}$args
  }
  uplevel #0 [list source $script]
  rename set_load {}
  rename set_load_now set_load
}

proc apply_input_drivers {{ports ""}} {
  foreach call $::constraint_drivers {
    set targets [expr {$ports eq "" ? [lindex $call end] : $ports}]
    set_driving_cell_now {*}[lrange $call 0 end-1] $targets
  }
}

proc apply_constraint_loads {} {
  foreach call $::constraint_loads {
    set_load {*}$call
  }
}

# Worst checks of an input against every clock that it reaches
# Setup is the data delay from the port less the capture clock delay plus the
# check, and hold is the reverse. Both count from the clock edge at the clock
# port, in ns, with the derates of the constraints. The data delay starts at
# the port's arrival, which includes a driving cell's own delay when one is
# set. The result is a dict keyed by clock, check and data edge.
proc input_checks {port} {
  set worst {}
  foreach transition {rise fall} {
    foreach check {setup hold} {
      set path_delay [expr {$check eq "setup" ? "max" : "min"}]
      foreach end [find_timing_paths -${transition}_from $port -path_delay $path_delay \
                     -group_path_count 8 -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
          continue
        }
        set start [[$end path] start_path]
        set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e9}]
        set clock_delay [expr {[$end target_clk_delay] * 1e9}]
        set margin [expr {[$end margin] * 1e9}]
        if {$check eq "setup"} {
          set value [expr {$data - $clock_delay + $margin}]
        } else {
          set value [expr {$clock_delay - $data + $margin}]
        }
        set key [list [get_name [$end target_clk]] $check $transition]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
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
    set value [launch_arrival $end]
    if {$worst eq "" || ($path_delay eq "max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Latest and earliest arrivals at an output after every launching clock
# The result is a dict keyed by clock, max or min, and data edge.
proc output_arrivals {port} {
  set worst {}
  foreach transition {rise fall} {
    foreach path_delay {max min} {
      foreach end [find_timing_paths -${transition}_to $port -path_delay $path_delay \
                     -group_path_count 8 -endpoint_path_count 4] {
        set start [[$end path] start_path]
        if {[$start pin] ne "NULL" && [[$start pin] is_top_level_port]} {
          continue
        }
        set value [launch_arrival $end clock]
        set key [list $clock $path_delay $transition]
        if {![dict exists $worst $key]
            || ($path_delay eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
          dict set worst $key $value
        }
      }
    }
  }
  return $worst
}

# Arrival of a path end after its launching clock edge, in ns
proc launch_arrival {end {clock_name ""}} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> launch edge]} {
    error "figures: no launching clock in the path tag [[$end path] tag]"
  }
  if {$clock_name ne ""} {
    upvar $clock_name clock
    set clock $launch
  }
  set edge_time [[sta::find_clock $launch] time [expr {$edge eq "^" ? "rise" : "fall"}]]
  return [expr {([$end data_arrival_time] - $edge_time) * 1e9}]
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
