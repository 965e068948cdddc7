# mpt parasitics and timing model at one corner

set corner $::env(MPT_VIEW_CORNER)
set mode $::env(MPT_VIEW_MODE)
set views $::env(MPT_VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set started [clock seconds]
puts "views: $corner corner, mode $mode, of $::env(MPT_VIEW_DB)"

# Model names
# The shift models carry the mode in their file and library names, so that
# they can't be taken for the functional ones. The cell is mpt in both.
set model [expr {$mode eq "func" ? "mpt_$corner" : "mpt_${mode}_$corner"}]

# Corner names
# The kit has its 1.32 V standard cells at -40 C only, and its memories at -55 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set supply [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]

# Database and libraries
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

# Parasitics
# The functional session extracts them, and the shift session reads the same
# file back.
set spef $views/mpt_$corner.spef
if {$mode ne "func"} {
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "views: $spef is missing, and the $mode model needs the functional session's parasitics"
  }
  puts "views: parasitics read from $spef"
} elseif {$::env(MPT_VIEW_PARASITICS) eq "estimate"} {
  puts "views: parasitics ESTIMATED from global routing, not extracted"
  source $platform/setRC.tcl
  estimate_parasitics -global_routing -spef_file $spef
} else {
  # Set via resistance from the technology LEF
  # The platform's layer settings leave a tenth of the LEF's via resistance in
  # the database, and the extraction rules hold none.
  set lef [open $platform/lef/sg13g2_tech.lef]
  set cut 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "views: $layer $ohms ohm a cut"
      set cut 0
    }
  }
  close $lef

  # Extract and scale capacitance to the corner
  # The kit's rules are nominal. The slow corner takes 12% more capacitance and
  # the fast corner 12% less, which is the spread of the kit's other rule sets.
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  puts "views: extracted, capacitance scaled by $scale"
}
read_spef $spef

# Constraints
# clk and pclk are asynchronous and every crossing between them is bounded by
# set_max_delay, so the common period warning is silenced.
suppress_message STA 1010
source scripts/views_figures.tcl
read_port_constraints scripts/views_constraints.tcl

# Write the model without output loads
# write_timing_model keeps the loads of the constraints in its clock-to-output
# delays and then adds the load again at a top, so they are taken off first.
# A load set after the parasitics is timed wrongly until they are read again.
set_load 0 [all_outputs]
read_spef $spef
set raw $views/$model.raw
write_timing_model -library_name $model -cell_name mpt $raw
puts "views: model written"
set source [open $raw]
set lines [split [read $source] \n]
close $source

# List the check arcs and pin capacitances of the model
set arcs {}
set pin_capacitance {}
set pin ""
set related ""
set check ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> capacitance]} {
    dict set pin_capacitance $pin $capacitance
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check edge]} {
    if {$edge ne "rising"} {
      error "views: $pin has a $check check on the falling edge of $related"
    }
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> transition]} {
    lappend arcs [list $pin $related $check $transition]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set check ""
  }
}

# Measure the check arcs at each input slew
# write_timing_model sets the derates aside, and a top can't derate inside a
# check arc, so every setup and hold value that it wrote is replaced by a table
# measured here with the derates in place. The slews are the index of the
# kit's own delay tables. Each is set at the port with no driving cell, so
# the data delay includes the block's wire from the pin to its first cell.
set check_slews {0.0186 0.0966 0.174 0.3294 0.6408 1.263 2.5074}
set data_inputs [all_inputs -no_clocks]
set checks {}
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  set measured {}
  foreach pin [lsort -unique [lmap arc $arcs {lindex $arc 0}]] {
    dict set measured $pin [input_checks [get_ports $pin]]
  }
  foreach arc $arcs {
    lassign $arc pin related check transition
    set key [list $related $check $transition]
    if {![dict exists $measured $pin $key]} {
      error "views: the model has $check of $pin against $related ($transition), which the layout does not time at $slew ns"
    }
    dict lappend checks $arc [dict get $measured $pin $key]
  }
  puts "views: [llength $arcs] check values measured at an input slew of $slew ns"
}

# Read the drivers and loads of the sign-off limits
# The first port entry whose name matches and whose modes include the model's
# mode, or which names no mode, binds as in sign-off.
set source [open signoff/mpt.limits.toml]
set entries {}
set entry ""
foreach line [split [read $source] \n] {
  if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> table]} {
    if {$entry ne ""} {
      lappend entries $entry
    }
    set entry [expr {$table eq "timing.port" ? {modes {}} : ""}]
  } elseif {$entry ne "" && [regexp {^\s*(\w+)\s*=\s*([^#]+)} $line -> key value]} {
    dict set entry $key [lmap item [regexp -all -inline {"[^"]*"|[0-9.]+} $value] {string trim $item \"}]
  }
}
if {$entry ne ""} {
  lappend entries $entry
}
close $source
set port_limits {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  foreach entry $entries {
    set matched 0
    foreach pattern [dict get $entry name] {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched && ([llength [dict get $entry modes]] == 0 || $mode in [dict get $entry modes])} {
      if {![dict exists $entry driver] || ![dict exists $entry load_ff]} {
        error "views: the limits entry for $name has no driver or load_ff"
      }
      dict set port_limits $name [list [dict get $entry driver] [expr {[dict get $entry load_ff] / 1000.0}]]
      break
    }
  }
  if {![dict exists $port_limits $name]} {
    error "views: no port entry of the limits matches $name"
  }
  if {![dict exists $pin_capacitance $name]} {
    error "views: the model gives $name no capacitance"
  }
}

# Input slew limits
# The limits drive every input, clocks included, with their driving cell and
# load it with the port's load, which stands for the channel and this pin. The
# slew of that driver into the pin's capacitance plus the load is measured in
# a session of its own on a netlist of bare ports, where the load is a lumped
# capacitance as the chip's timer sees it.
set probe $views/probe_$model
set text [open $probe.v w]
set names [lmap port [all_inputs] {get_full_name $port}]
set index 0
puts $text "module slew_probe ([join [lmap name $names {format p%d [incr index]}] {, }]);"
set index 0
foreach name $names {
  puts $text "  input p[incr index];"
}
puts $text "endmodule"
close $text
set text [open $probe.tcl w]
puts $text "read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib"
puts $text "read_verilog $probe.v"
puts $text "link_design slew_probe"
set index 0
foreach name $names {
  lassign [dict get $port_limits $name] driver load
  set port p[incr index]
  puts $text "set_driving_cell -lib_cell $driver \[get_ports $port\]"
  puts $text "set_load [expr {$load + [dict get $pin_capacitance $name]}] \[get_nets $port\]"
}
puts $text "foreach port \[all_inputs\] \{"
puts $text "  set pin \[sta::get_port_pin \$port\]"
puts $text "  puts \"slew \[get_full_name \$port\] \[get_property \$pin slew_max_rise\] \[get_property \$pin slew_max_fall\]\""
puts $text "\}"
close $text
set slew_limits {}
foreach line [split [exec sta -threads 1 -no_splash -exit $probe.tcl 2>@1] \n] {
  if {[regexp {^slew p(\d+) ([0-9.e-]+) ([0-9.e-]+)$} $line -> index rise fall]} {
    set slew [expr {max($rise, $fall)}]
    if {$slew <= 0.0} {
      error "views: no slew at probe port p$index"
    }
    dict set slew_limits [lindex $names [expr {$index - 1}]] [expr {ceil($slew * 1e4) / 1e4}]
  }
}
if {[dict size $slew_limits] != [llength $names]} {
  error "views: the slew probe gave [dict size $slew_limits] of [llength $names] input slews"
}
file delete $probe.v $probe.tcl
set range [lsort -real [dict values $slew_limits]]
puts [format "views: input slew limits %.4f to %.4f ns" [lindex $range 0] [lindex $range end]]

# Leakage
# Leakage is taken from report_power with the default activity, so
# state-dependent leakage is averaged at a signal probability of 0.5.
report_power
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  error "views: design_power gave [llength $power] values, expected 24"
}
set leakage [lindex $power 2]
puts [format "views: leakage %.2f uW at the %s corner" [expr {$leakage * 1e6}] $corner]

# Supply pins
set supplies {}
foreach terminal [[ord::get_db_block] getBTerms] {
  set type [$terminal getSigType]
  if {$type eq "POWER"} {
    dict set supplies [$terminal getName] [list primary_power $supply]
  } elseif {$type eq "GROUND"} {
    dict set supplies [$terminal getName] [list primary_ground 0.0]
  }
}

# Rewrite the model
# Supply ports become pg_pin groups, check values become tables and every pin
# gets its limit. An output's limit is its load in the sign-off limits plus
# its own capacitance, because a timer counts the pin's capacitance into the
# load. The area, which is written without its semicolon, becomes the macro's
# outline, and the leakage is added after it.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
set slew_index [join [lmap slew $check_slews {format %.5f $slew}] ", "]
set output {}
set pin ""
set direction ""
set related ""
set check ""
set skip 0
set template_due 1
set limit_due 0
set replaced 0
set limited {input 0 output 0}
foreach line $lines {
  if {$skip} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set skip 0
      lappend output $line
    }
    continue
  }
  if {[regexp {^library\s*\(} $line]} {
    lappend output $line
    dict for {name value} $supplies {
      lappend output "  voltage_map ($name, [lindex $value 1]);"
    }
    continue
  }
  if {$template_due && [regexp {^\s*(type|cell)\s*\(} $line]} {
    lappend output "  lu_table_template(check_slew) \{"
    lappend output "    variable_1 : constrained_pin_transition;"
    lappend output "    index_1(\"$slew_index\");"
    lappend output "  \}"
    set template_due 0
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin] && [dict exists $supplies $pin]} {
    lappend output "${indent}pg_pin(\"$pin\") \{"
    lappend output "${indent}  pg_type : [lindex [dict get $supplies $pin] 0];"
    lappend output "${indent}  voltage_name : \"$pin\";"
    set skip 1
    continue
  }
  if {[regexp {^(\s*area\s*:\s*)[0-9.]+\s*;?\s*$} $line -> head]} {
    lappend output [format "%s%.3f;" $head $outline]
    lappend output [format "    cell_leakage_power : %.1f;" [expr {$leakage * 1e12}]]
    continue
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
    set limit_due 1
  } elseif {[regexp {^\s*bus\(} $line]} {
    set limit_due 0
  } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
  } elseif {$limit_due && [regexp {^(\s*)capacitance\s*:\s*([0-9.]+)\s*;} $line -> indent capacitance]} {
    lappend output $line
    if {$direction eq "input"} {
      lappend output [format "%smax_transition : %.4f;" $indent [dict get $slew_limits $pin]]
    } elseif {$direction eq "output"} {
      set load [lindex [dict get $port_limits $pin] 1]
      lappend output [format "%smax_capacitance : %.4f;" $indent [expr {$load + $capacitance}]]
    } else {
      error "views: $pin has direction $direction"
    }
    dict incr limited $direction
    set limit_due 0
    continue
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set check ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check]} {
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent transition]} {
    set line "${indent}${transition}_constraint(check_slew) \{"
  } elseif {$check ne "" && [regexp {^(\s*)values\("[-0-9.e+]+"\);\s*$} $line -> indent]} {
    set values [lmap value [dict get $checks [list $pin $related $check $transition]] {format %.5f $value}]
    lappend output "${indent}index_1(\"$slew_index\");"
    set line "${indent}values(\"[join $values {, }]\");"
    incr replaced
  }
  lappend output $line
}
if {$replaced != [llength $arcs]} {
  error "views: $replaced check tables written of [llength $arcs] arcs"
}
if {[dict get $limited input] != [llength [all_inputs]] || [dict get $limited output] != [llength [all_outputs]]} {
  error "views: limits on [dict get $limited input] of [llength [all_inputs]] inputs and [dict get $limited output] of [llength [all_outputs]] outputs"
}
set target [open $views/$model.lib w]
puts -nonewline $target [join $output \n]
close $target
file delete $raw
puts "views: $model.lib written, $replaced check tables, [dict get $limited input] input and [dict get $limited output] output limits, [dict size $supplies] supply pins"
puts "views: $corner corner, mode $mode, took [expr {[clock seconds] - $started}] s"
