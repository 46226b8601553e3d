set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Setup is judged at SS and hold at FF, both for every threshold flavour in use
# A timing view is written in a session of its own corner, or it takes the other's delays
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners

# The kit's FF and SS views differ in a few arcs of cells that the flow does not use
suppress_message STA 1111
suppress_message STA 1212
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach view [glob -nocomplain $build/blocks/*_$corner.lib] {
    read_liberty -corner $corner $view
  }
}

# The SRAM views are typical only. Each corner reads its own copy under its own library
# name, because OpenSTA does not read one library twice.
file mkdir $build/views
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  set source [open $platform/lib/NLDM/$macro.lib]
  set text [read $source]
  close $source
  foreach corner $corners {
    set view $build/views/${macro}_$corner.lib
    set copy [open $view w]
    puts -nonewline $copy [regsub "library\\s*\\(\\s*$macro\\s*\\)" $text "library (${macro}_$corner)"]
    close $copy
    read_liberty -corner $corner $view
  }
}

# DESIGN
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach abstract [glob -nocomplain $build/blocks/*.lef] {
    read_lef $abstract
  }
  read_verilog $::env(INPUT)
  link_design $level
} else {
  read_db $::env(INPUT)
}

# ROUTING LAYERS
# The slice routes on M2 to M6, the top on M2 to M7; clocks stay on M4 and above. A netlist
# has no tracks yet: its floorplan stage sets them.
set top_layer [expr {$level eq "rce_slice" ? "M6" : "M7"}]
if {[file extension $::env(INPUT)] ne ".v"} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Port budgets follow the built tree in every stage after the tree's own
set ::clock_tree_built [expr {[file rootname [file tail $::env(INPUT)]] in {tree cts groute routed final}}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
read_sdc $sdc
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# REPAIR CELLS
# Synthesis must not pick scan flops, but repair may size the ones that the scan stage placed
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

# Timing and area at the end of a stage: setup at SS, and hold at FF once the tree is built
proc report_stage {} {
  report_checks -path_delay max -corner ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_worst_slack -max -digits 1
  if {$::clock_tree_built} {
    report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1
    report_worst_slack -min -digits 1
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
