# Clock insertion delay and skew
set database $::env(MPT_DATABASE)
set constraints $::env(MPT_SDC)
set limit_insertion 2.7
set limit_skew 0.6
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# load the slow corner alone
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
read_sdc $constraints
source $platform/setRC.tcl
if {[info exists ::env(MPT_SPEF)]} {
  read_spef $::env(MPT_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# collect the register and memory clock pins of clk
set sinks [all_registers -clock_pins -clock clk]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {[string match "*_CLK" $name] && ![string match "*BIST*" $name]} {
    lappend sinks $pin
  }
}

# find the latest and earliest arrival
set arrivals {}
set worst_pin ""
set best_pin ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "clock_insertion: FAIL, no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals $arrival
  if {$worst_pin eq "" || $arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $pin]
  }
  if {$best_pin eq "" || $arrival < $best} {
    set best $arrival
    set best_pin [get_full_name $pin]
  }
}

# fail when nothing was measured
if {[llength $arrivals] == 0} {
  puts "clock_insertion: FAIL, no clock pin of clk was found"
  exit 1
}
set skew [expr {$worst - $best}]
puts [format "clock_insertion: %d sinks of clk, memory clock pins included, latest %.3f ns at %s" [llength $arrivals] $worst $worst_pin]
puts [format "clock_insertion: earliest %.3f ns at %s" $best $best_pin]
puts [format "clock_insertion: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $worst $limit_insertion $skew $limit_skew]
if {$worst > $limit_insertion || $skew > $limit_skew} {
  puts "clock_insertion: FAIL"
  exit 1
}
puts "clock_insertion: PASS"
