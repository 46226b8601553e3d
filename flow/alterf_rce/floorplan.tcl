source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Two rows of four slices with 12 um channels, a 6 um strip along the south edge for the
# read and write port registers, and the spine between the rows; the die is 1.6:1
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rce_slice"} {
    lappend slices $inst
  }
}
set columns [expr {[llength $slices] / 2}]
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set channel 12.0
set edge 3.0
set strip 6.0
set aspect 1.6
set row 0.27
set site 0.054

set die_width [expr {2 * $edge + $columns * $slice_width + ($columns - 1) * $channel}]
set die_width [expr {ceil($die_width / $site) * $site}]
set die_height [expr {round($die_width / $aspect / $row) * $row}]
set spine [expr {$die_height - $strip - 2 * $slice_height - $edge}]

# The core keeps one row clear of the die edge all round, for the pins
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

# The top routes signals on M1 to M7; M8 and M9 carry only the supply
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "floorplan: %d slices of %.3f x %.3f um, die %.3f x %.3f um, spine %.1f um" \
  [llength $slices] $slice_width $slice_height $die_width $die_height $spine]
if {$spine < 60.0} {
  error "floorplan: the spine of $spine um cannot hold the keep-out and the buses"
}

write_db $build/floorplan.odb
