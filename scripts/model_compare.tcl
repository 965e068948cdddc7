# mpt model against flat timing

set side $::env(MPT_COMPARE_SIDE)
set corner $::env(MPT_COMPARE_CORNER)
set mode $::env(MPT_VIEW_MODE)
set views $::env(MPT_VIEW_DIR)
set work $::env(MPT_COMPARE_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source scripts/views_figures.tcl
file mkdir $work
set started [clock seconds]
puts "compare: $side side, $corner corner, mode $mode"

# Name the figure files
# The functional files keep their names, and the other modes' carry the mode.
set stem [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

# Silence the common period warning
# clk and pclk are asynchronous, and every crossing between them is bounded by
# set_max_delay, so the warning comes with each path search.
suppress_msg 1010

# Conditions at the ports
# Each gives the data input slew in ns, or the driving cells of the
# constraints, and the output load in pF, or the loads of the constraints.
# The slews and loads lie between the index points of the model's tables.
# The expected condition comes last, because a driving cell can't be removed
# once it is set. Clock pins stay ideal, as when the models were written.
set conditions {
  sharp_light {0.050 0.005}
  slow_heavy {1.800 0.250}
  expected {drivers constraints}
}

proc apply_condition {condition spef} {
  lassign [dict get $::conditions $condition] slew load
  if {$slew eq "drivers"} {
    apply_input_drivers
  } else {
    set_input_transition $slew [all_inputs -no_clocks]
  }
  if {$load eq "constraints"} {
    apply_constraint_loads
  } else {
    set_load $load [all_outputs]
  }

  # Read the parasitics again, or the new loads are timed wrongly
  if {$spef ne ""} {
    read_spef $spef
  }
  puts "compare: condition $condition, input slew $slew, output load $load"
}

# Write port figures
# An input has setup and hold against each clock that it reaches, an output its
# latest and earliest arrival after each clock that launches it, each for a
# rising and a falling data edge, and a port-to-port path its delay.
proc write_figures {file_name spef} {
  set figures [open $file_name.part w]
  set count 0
  foreach condition [dict keys $::conditions] {
    apply_condition $condition $spef
    foreach port [lsort -command compare_names [all_inputs -no_clocks]] {
      set found [input_checks $port]
      foreach key [lsort [dict keys $found]] {
        lassign $key clock check transition
        puts $figures [format "%s %s %s %s %s %.5f" $condition $check [get_full_name $port] $clock $transition \
                         [dict get $found $key]]
      }
      if {[dict size $found] == 0} {
        puts $figures "$condition untimed [get_full_name $port] [untimed_reason $port]"
      }
      incr count [dict size $found]
    }

    foreach port [lsort -command compare_names [all_outputs]] {
      set found [output_arrivals $port]
      foreach key [lsort [dict keys $found]] {
        lassign $key clock path_delay transition
        puts $figures [format "%s %s %s %s %s %.5f" $condition $path_delay [get_full_name $port] $clock $transition \
                         [dict get $found $key]]
      }
      if {[dict size $found] == 0} {
        puts $figures "$condition untimed [get_full_name $port] [untimed_reason $port]"
      }
      incr count [dict size $found]
    }

    dict for {key value} [port_paths] {
      lassign $key from to path_delay
      puts $figures [format "%s path %s %s %s %.5f" $condition $from $to $path_delay $value]
      incr count
    }
  }
  close $figures
  file rename -force $file_name.part $file_name
  return $count
}

proc untimed_reason {port} {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    return "case_$value"
  }
  return "no_path"
}

# Order bus bits by index
proc compare_names {first second} {
  set first_name [get_full_name $first]
  set second_name [get_full_name $second]
  if {[regexp {^(.*)\[(\d+)\]$} $first_name -> first_bus first_bit]
      && [regexp {^(.*)\[(\d+)\]$} $second_name -> second_bus second_bit]
      && $first_bus eq $second_bus} {
    return [expr {$first_bit - $second_bit}]
  }
  return [string compare $first_name $second_name]
}

# Read a figures file
proc read_figures {file_name} {
  set figures {}
  set untimed {}
  set source [open $file_name]
  set number 0
  foreach line [split [read $source] \n] {
    incr number
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+) (setup|hold|max|min) (\S+) (\S+) (rise|fall) (-?[0-9.]+)$} $line \
           -> condition kind port clock transition value]} {
      dict set figures [list $condition $kind $port $clock $transition] $value
    } elseif {[regexp {^(\w+) path (\S+) (\S+) (max|min) (-?[0-9.]+)$} $line -> condition from to kind value]} {
      dict set figures [list $condition path_$kind $from $to -] $value
    } elseif {[regexp {^(\w+) untimed (\S+) (\S+)$} $line -> condition port reason]} {
      dict set untimed [list $condition $port] $reason
    } else {
      error "compare: $file_name:$number is not a figure: $line"
    }
    if {![dict exists $::conditions $condition]} {
      error "compare: $file_name:$number has an unknown condition: $line"
    }
  }
  close $source
  return [list $figures $untimed]
}

# Libraries
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib

if {$side eq "flat"} {
  # Read the memories that the netlist uses
  set netlist [open $views/mpt.v]
  set memories [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $netlist]]]
  close $netlist
  foreach memory $memories {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }

  # Read the routed netlist and its parasitics
  read_verilog $views/mpt.v
  link_design mpt
  set spef $views/mpt_$corner.spef
  read_spef $spef

  # Check that every loaded net is annotated
  # Drivers without a load (dummy clock loads, unused memory outputs and
  # unused inputs) have no wire and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "compare: parasitic annotation not understood or partial\n$annotation"
  }
  set bare 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [sta::get_port_pin [get_ports $name]]
    }
    set loads 0
    set net [$driver net]
    if {$net ne "NULL"} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_load]} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      puts "compare: $name drives $loads loads without parasitics"
      incr bare
    }
  }
  if {$bare} {
    error "compare: $bare loaded nets have no parasitics in mpt_$corner.spef"
  }
  puts "compare: every loaded net annotated from mpt_$corner.spef ($unannotated drivers without a load)"

  # Write the flat figures
  read_port_constraints scripts/views_constraints.tcl
  set count [write_figures $work/flat_$stem.txt $spef]
  puts "compare: $count flat figures written to $work/flat_$stem.txt"
  puts "compare: flat side took [expr {[clock seconds] - $started}] s"
  exit 0
}

# Build a wrapper around the model
set model_file $::env(MPT_COMPARE_LIB)
read_liberty $model_file
set cell [sta::find_liberty_cell mpt]
if {$cell eq "NULL"} {
  error "compare: $model_file has no cell mpt"
}
set declarations {}
set connections {}
set names {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [$port name]
  set direction [get_property $port direction]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish
set wrapper $work/mpt_wrapper_$stem.v
set text [open $wrapper w]
puts $text "module mpt_wrapper ([join $names {, }]);"
puts $text [join $declarations \n]
puts $text "  mpt u_mpt (\n[join $connections ",\n"]\n  );"
puts $text "endmodule"
close $text
read_verilog $wrapper
link_design mpt_wrapper
puts "compare: wrapper with [llength $names] ports around [file tail $model_file]"

# Write the model figures
read_port_constraints scripts/views_constraints.tcl
set count [write_figures $work/model_$stem.txt ""]
puts "compare: $count model figures written to $work/model_$stem.txt"

# Read the pin limits of the model
set source [open $model_file]
set pin ""
set limits {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set limits $pin {}
  } elseif {[regexp {^\s*(bus|pg_pin)\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*(direction|capacitance|max_transition|max_capacitance)\s*:\s*(\S+)\s*;} $line \
                             -> attribute value]} {
    dict set limits $pin $attribute $value
  } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([0-9.e+]+)\s*;} $line -> leakage]} {
  }
}
close $source

# Check that every pin has its limit
set failures 0
set limit_count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set attributes [expr {[dict exists $limits $name] ? [dict get $limits $name] : {}}]
  set wanted [expr {[dict exists $attributes direction] && [dict get $attributes direction] eq "output" \
                      ? "max_capacitance" : "max_transition"}]
  foreach attribute [list capacitance $wanted] {
    if {![dict exists $attributes $attribute]} {
      puts "FAIL limit $name: no $attribute in the model"
      incr failures
    }
  }
  incr limit_count
}
if {![info exists leakage]} {
  puts "FAIL leakage: no cell_leakage_power in the model"
  incr failures
}

# Check the limits at the expected condition
# The clock pins get the driving cell too, as in sign-off.
apply_input_drivers [all_inputs]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 5
set violations [sta::redirect_string_end]
foreach line [split $violations \n] {
  if {[regexp {VIOLATED} $line]} {
    puts "FAIL limit at the expected condition: [string trim $line]"
    incr failures
  }
}
puts "compare: limits of $limit_count pins read, [expr {$failures ? "with failures" : "all met"}] at the expected condition"
puts "compare: model side took [expr {[clock seconds] - $started}] s"

# Compare
lassign [read_figures $work/flat_$stem.txt] flat flat_untimed
lassign [read_figures $work/model_$stem.txt] model model_untimed
set rows {}
set classes {}
set missing 0
set keys [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
foreach key $keys {
  lassign $key condition kind port clock transition
  if {![dict exists $flat $key] || ![dict exists $model $key]} {
    set where [expr {[dict exists $flat $key] ? "model" : "flat netlist"}]
    set note [expr {[string match path_* $kind] && [dict exists $flat $key] ? " (an unmodelled port-to-port path)" : ""}]
    puts "FAIL $condition $kind $port $clock $transition: no figure in the $where$note"
    incr missing
    continue
  }
  set flat_value [dict get $flat $key]
  set model_value [dict get $model $key]
  set difference [expr {$model_value - $flat_value}]
  set allowance [expr {max(0.03 * abs($flat_value), 0.050)}]
  set ratio [expr {abs($difference) / $allowance}]
  if {$ratio > 1.0} {
    incr failures
    puts [format "FAIL %s %s %s %s %s: flat %.3f, model %.3f, difference %+.3f, allowance %.3f" \
            $condition $kind $port $clock $transition $flat_value $model_value $difference $allowance]
  }
  set row [list $ratio "$port $transition" $flat_value $model_value $difference $allowance]

  # Keep the worst bit of each bus and the worst figure of each class
  set group [list $condition $kind [regsub {\[\d+\]$} $port {}] $clock]
  set count 1
  if {[dict exists $rows $group]} {
    set count [expr {[lindex [dict get $rows $group] end] + 1}]
  }
  if {![dict exists $rows $group] || $ratio > [lindex [dict get $rows $group] 0]} {
    dict set rows $group [concat $row $count]
  } else {
    dict set rows $group [lreplace [dict get $rows $group] end end $count]
  }
  if {![dict exists $classes $kind] || $ratio > [lindex [dict get $classes $kind] 0]} {
    dict set classes $kind [concat $row [list $condition $clock]]
  }
}

# List ports that neither side times
foreach key [lsort -unique [concat [dict keys $flat_untimed] [dict keys $model_untimed]]] {
  if {[dict exists $flat_untimed $key] && [dict exists $model_untimed $key]} {
    lassign $key condition port
    puts "untimed in both: $condition $port (flat [dict get $flat_untimed $key], model [dict get $model_untimed $key])"
  }
}

# Count port-to-port paths on each side
set flat_paths [llength [lsearch -all -inline -regexp [dict keys $flat] {^\S+ path_}]]
set model_paths [llength [lsearch -all -inline -regexp [dict keys $model] {^\S+ path_}]]

# Print the tables
set table [open $work/table_$stem.txt w]
set rule [string repeat - 112]
set header [format "%-11s %-7s %-30s %-5s %7s %9s %9s %9s %9s  %s" \
              condition check "port, worst bit and edge" clock figures flat model diff allow result]
foreach channel [list stdout $table] {
  puts $channel "Model [file tail $model_file] against the flat netlist, $corner corner, mode $mode, ns"
  puts $channel $rule
  puts $channel $header
  puts $channel $rule
}
foreach group [lsort -index 2 [lsort -index 0 [dict keys $rows]]] {
  lassign $group condition kind bus clock
  lassign [dict get $rows $group] ratio port flat_value model_value difference allowance count
  set line [format "%-11s %-7s %-30s %-5s %7d %9.3f %9.3f %+9.3f %9.3f  %s" \
              $condition $kind $port $clock $count $flat_value $model_value $difference $allowance \
              [expr {$ratio > 1.0 ? "FAIL" : "pass"}]]
  foreach channel [list stdout $table] {
    puts $channel $line
  }
}
set class_names {setup setup hold hold max "clock to output, latest" min "clock to output, earliest"
  path_max "port to port, longest" path_min "port to port, shortest"}
foreach channel [list stdout $table] {
  puts $channel $rule
  puts $channel "Worst figure of each arc class"
  puts $channel $rule
  foreach {kind name} $class_names {
    if {[dict exists $classes $kind]} {
      lassign [dict get $classes $kind] ratio port flat_value model_value difference allowance condition clock
      puts $channel [format "%-27s %-11s %-24s %-5s flat %7.3f model %7.3f diff %+7.3f allow %6.3f  %s" \
                       $name $condition $port $clock $flat_value $model_value $difference $allowance \
                       [expr {$ratio > 1.0 ? "FAIL" : "pass"}]]
    } elseif {![string match path_* $kind]} {
      puts $channel "FAIL $name: no figure on either side"
    }
  }
  puts $channel "port to port: $flat_paths paths in the flat netlist, $model_paths in the model"
}
foreach kind {setup hold max min} {
  if {![dict exists $classes $kind]} {
    incr failures
  }
}
if {[dict size $flat] == 0} {
  set verdict "FAIL: the flat netlist gave no figure"
} elseif {$failures || $missing} {
  set verdict "FAIL: $failures failures in [llength $keys] figures and the limits, $missing figures missing"
} else {
  set verdict "PASS: [llength $keys] figures within the allowance under [dict size $conditions] conditions, limits met"
}

# Pick the worst figure of the corner and mode
set worst ""
dict for {kind row} $classes {
  if {$worst eq "" || [lindex $row 0] > [lindex $worst 1]} {
    set worst [concat [list $kind] $row]
  }
}
foreach channel [list stdout $table] {
  puts $channel $rule
  if {$worst ne ""} {
    lassign $worst kind ratio port flat_value model_value difference allowance condition clock
    puts $channel [format "model-compare %s %s worst %s %s %s %s: flat %.3f, model %.3f, difference %+.3f, %.0f%% of the allowance %.3f" \
                     $corner $mode $condition $kind $port $clock $flat_value $model_value $difference \
                     [expr {100.0 * $ratio}] $allowance]
  }
  puts $channel "model-compare $corner $mode $verdict"
}
close $table
exit [expr {[string match PASS* $verdict] ? 0 : 1}]
