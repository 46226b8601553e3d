source flow/load.tcl

set_wire_rc -clock -layer M5

# Scan enable is free in the flow, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# CAPACITY
# The detailed router's violations crowd on M2 and M3, where every cell pin is reached, so those
# layers are held back most and the wires go up to M4 to M6
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$top_layer 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/groute_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 4 -max_buffer_percent 25 -verbose
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage

write_db $build/groute.odb
