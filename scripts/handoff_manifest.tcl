# mpt hand-off folder and manifest

lassign $argv folder run
set sources [lrange $argv 2 end]
if {$run eq ""} {
  set run "unnamed run"
}
puts "handoff: gathering [llength $sources] files into $folder from run \"$run\""

# Take the commit of the checkout
# A tree with changes to tracked files is named as such, because its scripts
# may differ from the commit.
if {[catch {exec git rev-parse HEAD} commit]} {
  puts "handoff: FAIL, the commit can't be read: $commit"
  exit 1
}
set state "clean"
if {[catch {exec git status --porcelain --untracked-files=no} changes]} {
  puts "handoff: FAIL, the state of the checkout can't be read: $changes"
  exit 1
}
if {$changes ne ""} {
  set state "with uncommitted changes to [llength [split $changes \n]] tracked files"
}

# Refuse a missing or empty file before anything is copied
set failures 0
set names {}
foreach source $sources {
  set name [file tail $source]
  if {![file isfile $source]} {
    puts "FAIL $name is missing ($source)"
    incr failures
  } elseif {[file size $source] == 0} {
    puts "FAIL $name is empty ($source)"
    incr failures
  } elseif {$name in $names} {
    puts "FAIL $name is given twice"
    incr failures
  }
  lappend names $name
}
if {$failures > 0} {
  puts "handoff: FAIL, $failures of [llength $sources] files missing or empty, no manifest written"
  exit 1
}
if {[llength $sources] == 0} {
  puts "handoff: FAIL, no file given"
  exit 1
}

# Copy and take checksums
file mkdir $folder
set rows {}
foreach source $sources {
  set name [file tail $source]
  set target [file join $folder $name]
  if {[file normalize $source] ne [file normalize $target]} {
    file copy -force $source $target
  }
  set checksum [lindex [exec sha256sum $target] 0]
  lappend rows [list $name [file size $target] $checksum]
  puts "handoff: $name, [file size $target] bytes"
}

# Write the manifest
set manifest [open [file join $folder mpt_manifest.txt] w]
puts $manifest "mpt hand-off manifest, written by scripts/handoff_manifest.tcl"
puts $manifest ""
puts $manifest "commit  $commit ($state)"
puts $manifest "run     $run"
puts $manifest "written [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
puts $manifest ""
puts $manifest [format "%-22s %12s  %-64s  %-12s  %s" file bytes sha256 commit run]
foreach row $rows {
  lassign $row name size checksum
  puts $manifest [format "%-22s %12d  %-64s  %-12s  %s" $name $size $checksum [string range $commit 0 11] $run]
}
close $manifest
puts "handoff: PASS, [llength $rows] files and mpt_manifest.txt in $folder"
