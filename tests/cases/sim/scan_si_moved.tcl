lassign $argv input output

set handle [open $input]
set text [read $handle]
close $handle

# SCAN FLOPS
set pattern {SDFH\w+\s+(\\\S+|\S+)\s*\(([^;]*)\);}
set drivers [dict create]
set flops {}
foreach {statement name pins} [regexp -all -inline $pattern $text] {
  if {![regexp {\.QN\(\s*([^()]*?)\s*\)} $pins -> flop_output]} continue
  if {![regexp {\.SI\(\s*([^()]*?)\s*\)} $pins -> scan_input]} continue
  dict set drivers [string trim $flop_output] $name
  lappend flops [list $statement $name [string trim $scan_input]]
}

# The first flop fed straight by another takes that one's scan input, so the other drops out
# of its chain.
foreach flop $flops {
  lassign $flop statement name scan_input
  if {![dict exists $drivers $scan_input]} continue
  set skipped [dict get $drivers $scan_input]
  foreach other $flops {
    if {[lindex $other 1] eq $skipped} {
      set bypass [lindex $other 2]
    }
  }
  set moved [regsub {\.SI\([^()]*\)} $statement ".SI($bypass )"]
  set start [string first $statement $text]
  set text [string replace $text $start [expr {$start + [string length $statement] - 1}] $moved]
  set handle [open $output w]
  puts -nonewline $handle $text
  close $handle
  puts "scan input of $name moved from $skipped to $bypass"
  exit 0
}
puts "no scan flop fed straight by another in $input"
exit 1
