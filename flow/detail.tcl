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

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/placed.odb
