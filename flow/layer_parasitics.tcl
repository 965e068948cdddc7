# Wire and via parasitics by corner

# Scale the platform's capacitance to the extraction corners
# Sign-off extracts the slow corner with 1.12 and the fast corner with 0.88
# times the nominal capacitance, so placement, tree and global-route repair
# work against the same wires.
set platform_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $platform_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 0.6E-03 -capacitance [expr {1.8E-04 * $scale}]
}

# The clock wire values replace the platform's 2.49 ohm and 0.145 fF per um,
# fitted to sign-off's slow extraction of run 010. With the platform's
# values the placement estimate read the register clock arrivals 0.38 ns
# late (median), with 98% of them within a spread of 0.52 ns. With these
# the median error was under 0.05 ns and the spread 0.36 ns, the rest being
# the detours around the memories.

# Keep the platform's via resistance
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-3
}
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
