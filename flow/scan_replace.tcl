# Scan flop replacement

# Swap every flop for its scan twin before the grid is built, because
# scan_replace crashes on a design that already has a power grid, and before
# the memories' own cells are placed at their final size.
scan_replace
set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*"]]
set plain_flops [llength [get_cells -filter "ref_name =~ sg13g2_df*"]]
puts "mpt scan: $scan_flops scan flops, $plain_flops plain flops left"
if {$plain_flops > 0} {
  error "mpt scan: $plain_flops flops have no scan twin"
}
