# mpt abstract and netlist

set views $::env(MPT_VIEW_DIR)
read_db $::env(MPT_VIEW_DB)
puts "views: abstract and netlist of $::env(MPT_VIEW_DB)"

# Abstract
write_abstract_lef -bloat_occupied_layers $views/mpt.lef
puts "views: mpt.lef written"

# Read the antenna figures of the cells and memories
# OpenDB keeps them, but its Tcl interface can't return them, so they are read
# from the same LEF files that the flow reads. Only the OXIDE1 model is used.
set lef_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend lef_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/[$master getName].lef
    }
  }
}
set gate_area {}
set diff_area {}
foreach lef_file $lef_files {
  set source [open $lef_file]
  set macro ""
  set pin ""
  set model OXIDE1
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set model OXIDE1
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> model]} {
    } elseif {$pin ne "" && $model eq "OXIDE1" \
                && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      dict lappend gate_area [list $macro $pin] $area
    } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area]} {
      dict lappend diff_area [list $macro $pin] $area
    }
  }
  close $source
}
puts "views: antenna figures of [dict size $gate_area] gate and [dict size $diff_area] diffusion pins read"

# Sum the figures of every pin on each port's net
# A cell input without a gate area, or an output without a diffusion area, is
# an error, because the sum would then read low.
set antenna {}
foreach terminal [[ord::get_db_block] getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$terminal getName]
  set net [$terminal getNet]
  if {$net eq "NULL"} {
    error "views: port $port has no net"
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    set found 0
    if {[dict exists $gate_area $key]} {
      set gate [expr {$gate + [tcl::mathop::+ {*}[dict get $gate_area $key]]}]
      set found 1
    }
    if {[dict exists $diff_area $key]} {
      set diff [expr {$diff + [tcl::mathop::+ {*}[dict get $diff_area $key]]}]
      set found 1
    }
    if {!$found || ([$iterm getIoType] eq "OUTPUT" && ![dict exists $diff_area $key])} {
      error "views: [join $key /] on port $port has no antenna figure in its LEF"
    }
  }
  set layer [[[lindex [[lindex [$terminal getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set antenna $port [list [$terminal getIoType] $gate $diff $layer]
  if {[$terminal getIoType] eq "INPUT" && $gate == 0} {
    puts "views: input $port reaches no gate inside the block"
  }
}

# Add the figures and the fill statement to the abstract
# Each pin gets its diffusion area ahead of the oxide model and its gate area
# after it, on the pin's own layer, in the order that LEF 5.8 asks for. An
# input that reaches no gate inside the block gets a gate area of 0. The
# statement that the block is filled goes into a comment, which most tools
# drop, and into a macro property, which a LEF reader keeps with the macro.
set source [open $views/mpt.lef]
set lines [split [read $source] \n]
close $source
set output {}
set pin ""
set written 0
set fill_notes 0
set fill_note "density fill inside the outline up to TopMetal1, do not fill over the instance"
foreach line $lines {
  if {[regexp {^END\s+mpt\s*$} $line]} {
    lappend output "  PROPERTY DENSITY_FILL \"$fill_note\" ;"
    incr fill_notes
  }
  lappend output $line
  if {[regexp {^VERSION\s} $line]} {
    lappend output "# Block mpt contains its own density fill up to TopMetal1."
    lappend output "# Do not fill over the instance, and leave it out of the chip's fill run."
    incr fill_notes
  } elseif {[regexp {^END\s+UNITS\s*$} $line]} {
    lappend output "" "PROPERTYDEFINITIONS" "  MACRO DENSITY_FILL STRING ;" "END PROPERTYDEFINITIONS"
    incr fill_notes
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [dict exists $antenna $pin] && [regexp {^(\s*)USE\s+(SIGNAL|CLOCK)\s*;} $line -> indent]} {
    lassign [dict get $antenna $pin] direction gate diff layer
    if {$diff > 0} {
      lappend output [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent $diff $layer]
    }
    if {$gate > 0 || $direction eq "INPUT"} {
      lappend output "${indent}ANTENNAMODEL OXIDE1 ;"
      lappend output [format "%s  ANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate $layer]
    }
    incr written
    set pin ""
  }
}
if {$written != [dict size $antenna]} {
  error "views: antenna figures written on $written pins of [dict size $antenna] signal ports"
}
if {$fill_notes != 3} {
  error "views: the fill statement went into $fill_notes of 3 places in mpt.lef"
}
set target [open $views/mpt.lef w]
puts -nonewline $target [join $output \n]
close $target
puts "views: antenna figures added to $written pins of mpt.lef, with the fill statement"

# Netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/mpt.v
puts "views: mpt.v written without [llength $physical] physical-only cell types"
