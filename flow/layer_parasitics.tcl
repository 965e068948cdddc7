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
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}

# Keep the platform's via resistance
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-3
}
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
