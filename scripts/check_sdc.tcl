# Self-contained hand-off constraints

# Standard SDC commands that a resolved constraint file may hold
set sdc_commands {
  current_design set_units
  create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_sense
  set_clock_gating_check set_ideal_network
  set_input_delay set_output_delay set_input_transition set_driving_cell set_load
  set_max_delay set_min_delay set_false_path set_multicycle_path group_path
  set_case_analysis set_disable_timing set_timing_derate set_data_check
  set_max_fanout set_max_transition set_max_capacitance set_min_pulse_width
  set_operating_conditions set_wire_load_model set_logic_zero set_logic_one
}
set object_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

# Record a command or a query instead of running it
proc record_command {name args} {
  lappend ::recorded [list $name {*}$args]
  return ""
}
proc record_query {name args} {
  return [list $name {*}$args]
}

# An object query, or a list of them
proc is_query {word} {
  if {[catch {llength $word} length] || $length < 2} {
    return 0
  }
  if {[lindex $word 0] in $::object_queries} {
    return 1
  }
  foreach item $word {
    if {[catch {lindex $item 0} head] || $head ni $::object_queries} {
      return 0
    }
  }
  return 1
}

set failures 0
foreach sdc_file $argv {
  if {![file isfile $sdc_file] || [file size $sdc_file] == 0} {
    puts "FAIL $sdc_file is missing or empty"
    incr failures
    continue
  }
  puts "check_sdc: reading $sdc_file"
  set source [open $sdc_file]
  set text [read $source]
  close $source
  set file_failures 0

  # Look for paths of this machine and file names
  # Hierarchical pin names hold slashes too, so only a word that starts with a
  # slash or a tilde, or a reference to the environment, counts as a path.
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {(?:^|[\s\{\["=])(~?/[A-Za-z0-9_.+-]+(?:/[^\s\}\]"]*)?)} $line -> path]
        || [regexp {(\$(?:::)?env\([^)]*\))} $line -> path]
        || [regexp {([^\s\{\["]+\.(?:tcl|sdc|lib|lef|spef|odb|gds|db)\M)} $line -> path]} {
      puts "FAIL $sdc_file:$number names a path or file, $path"
      incr file_failures
    }
  }

  # Evaluate in an interpreter that holds only the SDC commands
  # Every Tcl command is hidden, so that source, set, expr, proc and any
  # helper procedure fail, and so does a variable that was never set.
  set ::recorded {}
  set child [interp create -safe]
  foreach command [$child eval {info commands}] {
    $child hide $command
  }
  foreach command $sdc_commands {
    $child alias $command record_command $command
  }
  foreach command $object_queries {
    $child alias $command record_query $command
  }
  $child alias list list
  if {[catch {$child invokehidden eval $text} message]} {
    puts "FAIL $sdc_file does not evaluate as plain SDC, $message"
    incr file_failures
  }
  interp delete $child

  # Require every value to be an option, a number, a name or an object
  # A word left with a variable, a bracket, blanks or arithmetic in it was not
  # resolved when the file was written.
  foreach command $::recorded {
    set name [lindex $command 0]
    foreach word [lrange $command 1 end] {
      if {[string match -* $word] || [string is double -strict $word] || [is_query $word]} {
        continue
      }
      if {[regexp {[$\[\]\s]} $word] || [regexp {^[-+*/.0-9()]+$} $word]} {
        puts "FAIL $sdc_file, $name has the unresolved value \"$word\""
        incr file_failures
      }
    }
  }
  if {[llength $::recorded] == 0} {
    puts "FAIL $sdc_file holds no constraint"
    incr file_failures
  }
  if {$file_failures == 0} {
    puts "check_sdc: $sdc_file holds [llength $::recorded] plain SDC commands"
  }
  incr failures $file_failures
}
if {[llength $argv] == 0} {
  puts "check_sdc: FAIL, no file given"
  exit 1
}
if {$failures > 0} {
  puts "check_sdc: FAIL, [expr {$failures == 1 ? "1 fault" : "$failures faults"}] found"
  exit 1
}
puts "check_sdc: PASS, [llength $argv] files are self-contained"
