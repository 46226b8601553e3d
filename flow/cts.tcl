source flow/load.tcl

set_wire_rc -clock -layer M5

# Scan enable is free in the flow, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# REPAIR
# Hold gets 4 ps beyond the constraint's 8 ps, for the block's copies in flat timing
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 4 -max_buffer_percent 25 -verbose
global_connect
if {$level eq "rce_slice"} {
  detailed_placement
} else {
  detailed_placement -max_displacement {200 100}
}
check_placement -verbose

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_stage

write_db $build/cts.odb
