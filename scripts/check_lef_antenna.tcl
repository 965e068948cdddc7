# Antenna figures of the abstract

set lef_file [lindex $argv 0]
if {![file isfile $lef_file] || [file size $lef_file] == 0} {
  puts "check_lef_antenna: FAIL, $lef_file is missing or empty"
  exit 1
}
puts "check_lef_antenna: reading $lef_file"
set source [open $lef_file]
set lines [split [read $source] \n]
close $source

# Collect direction, use and figures of each pin
set pins {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    dict set pins $pin {direction "" use SIGNAL gate {} diff {}}
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
    dict with pins $pin {lappend gate $area}
  } elseif {[regexp {^\s*ANTENNADIFFAREA\s+(\S+)} $line -> area]} {
    dict with pins $pin {lappend diff $area}
  }
}

# Require a figure of the right kind on every signal pin
# Inputs need a gate area and outputs a diffusion area, and an inout needs
# both. A gate area of 0 stands for an input that reaches no gate, while every
# output has a driver and so a positive diffusion area.
set failures 0
set checked 0
set unconnected {}
dict for {name fields} $pins {
  dict with fields {
    if {$use in {POWER GROUND}} {
      continue
    }
    incr checked
    if {$direction ni {INPUT OUTPUT INOUT}} {
      puts "FAIL $name has direction \"$direction\""
      incr failures
      continue
    }
    set needed [dict get {INPUT {gate} OUTPUT {diff} INOUT {gate diff}} $direction]
    foreach kind $needed {
      set values [set $kind]
      set figure [expr {$kind eq "gate" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
      if {[llength $values] == 0} {
        puts "FAIL $name $direction has no $figure"
        incr failures
      }
      foreach value $values {
        if {![string is double -strict $value] || $value < 0 || ($kind eq "diff" && $value == 0)} {
          puts "FAIL $name $direction has $figure $value"
          incr failures
        } elseif {$value == 0} {
          lappend unconnected $name
        }
      }
    }
  }
}
if {$checked == 0} {
  puts "check_lef_antenna: FAIL, no signal pin found in $lef_file"
  exit 1
}
if {$failures > 0} {
  puts "check_lef_antenna: FAIL, [expr {$failures == 1 ? "1 figure" : "$failures figures"}] missing or bad on $checked signal pins"
  exit 1
}
if {[llength $unconnected] > 0} {
  puts "check_lef_antenna: [llength $unconnected] inputs have a gate area of 0: [join $unconnected {, }]"
}
puts "check_lef_antenna: PASS, $checked signal pins carry their antenna figures"
