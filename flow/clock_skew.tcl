# Clock skew repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window $::env(MPT_SKEW_WINDOW)
set stage_delay $::env(MPT_SKEW_STAGE_DELAY)
set delay_cell $::env(MPT_SKEW_BUFFER)
set max_stages 6

# The wire estimate is taken with ideal clocks, since an estimate taken
# with propagated clocks read about half again the extracted clock latency.
proc mpt_clock_arrivals {} {
  unset_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Measure the register clock arrivals
set arrivals [mpt_clock_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
puts [format "mpt clock skew: registers from %.3f to %.3f ns before repair" $earliest $latest]

# Group the early registers by their leaf net
set early {}
dict for {name arrival} $arrivals {
  if {$arrival < $latest - $window} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $early $net] || $arrival < [dict get $early $net]} {
      dict set early $net $arrival
    }
  }
}

# Delay each early leaf net
# The buffers go between the leaf buffer and its registers, beside the
# registers, so that no other branch moves.
set inserted 0
dict for {net arrival} $early {
  set stages [expr {min($max_stages, int(ceil(($latest - $window - $arrival) / $stage_delay)))}]
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
      incr count
    }
  }
  set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
  set current [$net getName]
  for {set i 0} {$i < $stages} {incr i} {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -net $current -location $location \
      -buffer_name clk_skew_$inserted -net_name clknet_skew_$inserted]]
    set current [[[$buffer findITerm X] getNet] getName]
    incr inserted
  }
}
puts "mpt clock skew: $inserted $delay_cell buffers on [dict size $early] leaf nets"

# Measure again after legalizing
detailed_placement
set arrivals [mpt_clock_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
puts [format "mpt clock skew: registers from %.3f to %.3f ns after repair" $earliest $latest]
