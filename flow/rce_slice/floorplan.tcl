source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops become scan flops of the same threshold flavour, so their growth is counted now
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> flavour] &&
      ![string match *u_sync* [$inst getName]]} {
    set scan [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set cell_area [expr {$cell_area + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# OUTLINE
# The core holds cells, taps and SRAMs at 53% on the routed layout, at 1.2:1 landscape.
# Repair, the clock tree and hold buffers grew the cell area by 13.7% from this count to the
# routed slice (5,940.7 um2 here, 6,812.6 um2 with taps in route-7), and taps take 1%.
set utilization 0.53
set aspect 1.2
set repair_growth 1.137
set tap_share 0.01
set core_area [expr {($cell_area * ($repair_growth + $tap_share) + $macro_area) / $utilization}]
set row 0.27
set site 0.054
set core_height [expr {round(sqrt($core_area / $aspect) / $row) * $row}]
set core_width [expr {round($core_area / $core_height / $site) * $site}]

# The margin leaves room for the pins outside the rows and keeps the outline at 1.2:1
set margin_y 1.08
set margin_x [expr {round(($aspect * ($core_height + 2 * $margin_y) - $core_width) / 2 / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# The slice routes on M1 to M6 and leaves M7 over it to the top
set_routing_layers -signal M2-M6 -clock M4-M6

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height]

write_db $build/floorplan.odb
