source flow/load.tcl

# LEGALIZATION
global_connect

# The top's port registers crowd the 6 um strip along the south edge, so they may move further
if {$level eq "rce_slice"} {
  detailed_placement
} else {
  detailed_placement -max_displacement {200 100}
}
optimize_mirroring
check_placement -verbose

# CLOCK BEFORE THE TOP'S TREE
# The slice's view counts its own tree into every arc, and the top's tree will clock the top's
# registers that much later than the slices' clk pins. Until it is built, the ideal clock
# carries the slice's mean insertion delay and the clk pins carry none.
if {$level ne "rce_slice"} {
  set view [open [lindex [glob $build/blocks/*_ss.lib] 0]]
  set text [read $view]
  close $view
  set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set insertion {}
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
      error "detail: no ${side}_clock_tree_path in the slice view"
    }
    lappend insertion $value
  }
  set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
  puts [format "detail: slice insertion delay %.1f ps" $insertion]
  set_clock_latency $insertion [get_clocks core_clk]
  set_clock_latency 0 [get_pins -of_objects [get_cells -filter "ref_name == rce_slice"] -filter "name == clk"]

  estimate_parasitics -placement
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  global_connect
  detailed_placement -max_displacement {200 100}
  check_placement -verbose
}

# TIMING AT SS
estimate_parasitics -placement
report_stage

write_db $build/placed.odb
