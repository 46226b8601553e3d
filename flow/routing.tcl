# GLOBAL ROUTING
# The global router takes away its top layer over a block whose obstructions reach the layer
# below it. With M7 on top it saw no track over the slices, where M7 is the top's only layer,
# and pushed the south buses onto M3 (overflow 170,065 with M7 14% used). The top therefore
# routes globally with M8 as its top layer at no capacity, and M7 is made the top layer again
# for the detailed router.
proc global_routing_layers {} {
  global level top_layer
  if {$level eq "alterf_rce"} {
    set_routing_layers -signal M2-M8 -clock M4-M8
  }
  # The detailed router's violations crowd on M2 and M3, where every cell pin is reached, so
  # those layers are held back most and the wires go up to the higher layers
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-$top_layer 0.15
  if {$level eq "alterf_rce"} {
    set_global_routing_layer_adjustment M8 1.0
  }
}

proc detailed_routing_layers {} {
  global top_layer
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# DETAILED ROUTING
# The router's result depends on its thread count, so the count is fixed here. Each antenna
# repair needs another routing pass; three rounds at most.
proc route_detail {name args} {
  global build
  set_thread_count 12
  detailed_route -output_drc $build/${name}_drc.rpt -droute_end_iter 64 -verbose 1 {*}$args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $build/${name}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $build/${name}_antennas.rpt
}

# FILL
# Filler and decap cells of every threshold flavour: each row gap takes the flavour of the
# implant beside it, and the placer stops (DPL-0050) on a gap whose flavour it has no filler for
proc fill_rows {} {
  set masters {}
  foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  global_connect
}

# Fill, and a stop on any net left unrouted
proc finish_routing {name} {
  fill_rows
  check_placement
  if {![design_is_routed]} {
    error "$name: the design has unrouted nets"
  }
  report_design_area
}
