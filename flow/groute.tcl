source flow/load.tcl
source flow/routing.tcl

set_wire_rc -clock -layer M5

# Scan enable is free in the flow, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

set placement_limits {}
if {$level eq "alterf_rce"} {
  set placement_limits {-max_displacement {200 100}}
}
global_routing_layers
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/groute_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# The routed slice (route-7) lost up to 77 ps of setup and broke the slew limit on 148 pins
# against these estimates, so repair keeps 20 ps and 20% in hand
estimate_parasitics -global_routing
repair_design -max_wire_length 100 -slew_margin 20
global_route -start_incremental
detailed_placement {*}$placement_limits
global_route -end_incremental -congestion_report_file $build/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 4 -max_buffer_percent 25 -verbose
global_connect
global_route -start_incremental
detailed_placement {*}$placement_limits
global_route -end_incremental -congestion_report_file $build/groute_congestion_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage

detailed_routing_layers
write_db $build/groute.odb
