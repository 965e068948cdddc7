# Clock tree settings

set block [ord::get_db_block]

# Keep the memory clock pins off the tree
# They are hung on the tree after it is built, ahead of their capture
# registers, so that read data leaves each memory early.
set ::mpt_memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match "?_CLK" $name] && [$iterm getNet] ne "NULL"} {
      lappend ::mpt_memory_clock_pins [list [$inst getName] $name]
      $iterm disconnect
    }
  }
}
puts "mpt clock: [llength $::mpt_memory_clock_pins] memory clock pins held off the tree"

# Set the tree builder's arguments
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -root_buf sg13g2_buf_16 -buf_list $::env(MPT_CLOCK_BUFFERS)]
