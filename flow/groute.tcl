source flow/load.tcl

set_wire_rc -clock -layer M5

# Scan enable is free in the flow, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# CAPACITY
# The global router takes away its top layer over a block whose obstructions reach the layer
# below it. With M7 on top it saw no track over the slices, where M7 is the top's only layer,
# and pushed the south buses onto M3 (overflow 170,065 with M7 14% used). The top therefore
# routes with M8 as its top layer at no capacity, and M7 is made the top layer again before
# the database is written, for the detailed router.
set placement_limits {}
if {$level eq "alterf_rce"} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set placement_limits {-max_displacement {200 100}}
}

# The detailed router's violations crowd on M2 and M3, where every cell pin is reached, so those
# layers are held back most and the wires go up to the higher layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$top_layer 0.15
if {$level eq "alterf_rce"} {
  set_global_routing_layer_adjustment M8 1.0
}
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

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
write_db $build/groute.odb
