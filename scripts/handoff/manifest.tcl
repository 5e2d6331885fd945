# Hand-off manifest

foreach name {HANDOFF_DIR HANDOFF_VIEWS HANDOFF_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "manifest: $name is not set"
    exit 1
  }
}
set root $::env(HANDOFF_DIR)

# Name the commit, and mark it dirty when the checkout differs from it
if {[catch {exec git rev-parse HEAD} commit]} {
  puts "manifest: cannot read the commit: $commit"
  exit 1
}
if {[catch {exec git status --porcelain} changes]} {
  puts "manifest: cannot read the checkout's state: $changes"
  exit 1
}
if {$changes ne ""} {
  append commit -dirty
}

# Read the notes that the steps left on their files
set notes [dict create]
set notes_file $root/logs/notes.txt
if {[file exists $notes_file]} {
  set channel [open $notes_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\t(.*)$} $line -> path note]} {
      dict set notes $path $note
    }
  }
  close $channel
}

# Every view must be there and hold data
set missing {}
foreach view $::env(HANDOFF_VIEWS) {
  if {![file isfile $root/$view]} {
    lappend missing "$view is missing"
  } elseif {[file size $root/$view] == 0} {
    lappend missing "$view is empty"
  }
}
if {[llength $missing]} {
  foreach problem $missing {
    puts "manifest: $problem"
  }
  puts "manifest: FAIL"
  exit 1
}

# List every file below the hand-off folder
proc files_below {folder} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $folder *]] {
    if {[file isdirectory $path]} {
      lappend found {*}[files_below $path]
    } else {
      lappend found $path
    }
  }
  return $found
}
set manifest $root/MANIFEST
set channel [open $manifest w]
puts $channel "# Hand-off views of Alanya-STX, written by scripts/handoff/manifest.tcl"
puts $channel "commit $commit"
# Name each file that differs from the commit, such as the sign-off record that a recorded run rewrites
foreach line [split $changes "\n"] {
  if {[string trim $line] ne ""} {
    puts $channel "changed [string trim $line]"
  }
}
puts $channel "run $::env(HANDOFF_RUN)"
if {[info exists ::env(HANDOFF_RELEASE)] && $::env(HANDOFF_RELEASE) ne ""} {
  puts $channel "release $::env(HANDOFF_RELEASE)"
}
puts $channel ""
puts $channel [format "%-34s %12s  %s" file bytes note]
set total 0
set count 0
foreach path [files_below $root] {
  set relative [string range $path [expr {[string length $root] + 1}] end]
  if {$relative eq "MANIFEST"} continue
  set size [file size $path]
  incr total $size
  incr count
  set note [expr {[dict exists $notes $relative] ? [dict get $notes $relative] : ""}]
  puts $channel [string trimright [format "%-34s %12d  %s" $relative $size $note]]
}
close $channel
puts "manifest: $count files, $total bytes, commit $commit, run $::env(HANDOFF_RUN)"
puts "manifest: PASS"
