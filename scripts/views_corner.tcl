# mpt parasitics and timing model at one corner

set corner $::env(MPT_VIEW_CORNER)
set views $::env(MPT_VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set started [clock seconds]
puts "views: $corner corner of $::env(MPT_VIEW_DB)"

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
set spef $views/mpt_$corner.spef
if {$::env(MPT_VIEW_PARASITICS) eq "estimate"} {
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
source scripts/views_constraints.tcl

# Write the model without output loads
# write_timing_model keeps the loads of the constraints in its clock-to-output
# delays and then adds the load again at a top, so they are taken off first.
# A load set after the parasitics is timed wrongly until they are read again.
set_load 0 [all_outputs]
read_spef $spef
set raw $views/mpt_$corner.raw
write_timing_model -library_name mpt_$corner -cell_name mpt $raw
puts "views: model written"

# Measure the check arcs with the derates
# write_timing_model sets the derates aside, and a top can't derate inside a
# check arc, so every setup and hold value that it wrote is replaced by the
# same figure measured here with the derates in place. The data delay starts
# at the first pin behind each input, because the chip times the driver and
# its load on the model pin itself.
source scripts/views_figures.tcl
set source [open $raw]
set lines [split [read $source] \n]
close $source
set checks {}
set pin ""
set related ""
set check ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check edge]} {
    if {$edge ne "rising"} {
      error "views: $pin has a $check check on the falling edge of $related"
    }
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> transition]} {
    set key [list $pin $related $check $transition]
    dict set checks $key [input_check [get_ports $pin] [get_clocks $related] $check $transition 1]
    if {[dict get $checks $key] eq ""} {
      error "views: the model has $check of $pin against $related ($transition), which the layout does not time"
    }
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set check ""
  }
}
puts "views: [dict size $checks] check values measured"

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
# Supply ports become pg_pin groups and check values are replaced. The area,
# which is written without its semicolon, becomes the macro's outline.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
set output {}
set pin ""
set related ""
set check ""
set skip 0
set replaced 0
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
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin] && [dict exists $supplies $pin]} {
    lappend output "${indent}pg_pin(\"$pin\") \{"
    lappend output "${indent}  pg_type : [lindex [dict get $supplies $pin] 0];"
    lappend output "${indent}  voltage_name : \"$pin\";"
    set skip 1
    continue
  }
  if {[regexp {^(\s*area\s*:\s*)[0-9.]+\s*;?\s*$} $line -> head]} {
    set line [format "%s%.3f;" $head $outline]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set check ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check]} {
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> transition]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")[-0-9.e+]+("\);)\s*$} $line -> head tail]} {
    set line [format "%s%.5f%s" $head [dict get $checks [list $pin $related $check $transition]] $tail]
    incr replaced
  }
  lappend output $line
}
if {$replaced != [dict size $checks]} {
  error "views: $replaced check values replaced of [dict size $checks] measured"
}
set target [open $views/mpt_$corner.lib w]
puts -nonewline $target [join $output \n]
close $target
file delete $raw
puts "views: mpt_$corner.lib written, $replaced check values replaced, [dict size $supplies] supply pins"
puts "views: $corner corner took [expr {[clock seconds] - $started}] s"
