source flow/load.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SLICES
# Slice s of the RTL's g_slice array; the lower row holds 0 to 3 from west to east, unflipped,
# and the upper row holds the rest, mirrored about x, so that every pin edge faces the spine
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rce_slice" &&
      [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set columns [expr {[llength $slices] / 2}]
set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set channel 12.0
set edge 3.0
set strip 6.0
set lower_top [expr {$strip + $slice_height}]
set upper_bottom [expr {$die_height - $edge - $slice_height}]

foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index % $columns}]
  set x [expr {$edge + $column * ($slice_width + $channel)}]
  if {$index < $columns} {
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $strip]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX -location [list $x $upper_bottom]
  }
  $inst setPlacementStatus FIRM
}

# KEEP-OUT
# The package's sensor site: 36 um square centred at 60% of the width and 40% of the height.
# Nothing is placed there and nothing is routed there on M1 to M7.
set keepout_x [expr {0.6 * $die_width - 18.0}]
set keepout_y [expr {0.4 * $die_height - 18.0}]
if {$keepout_y < $lower_top || $keepout_y + 36.0 > $upper_bottom} {
  error "keep-out at y $keepout_y um does not lie in the spine ($lower_top to $upper_bottom um)"
}
set box [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + 36.0}] [expr {$keepout_y + 36.0}]] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# Cuts the rows that cross a box (in database units), so that no cell, tap or endcap stands in it
proc cut_rows {box} {
  set block [ord::get_db_block]
  lassign $box box_left box_bottom box_right box_top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_bottom || [$row_box yMin] >= $box_top} continue
    if {[$row_box xMax] <= $box_left || [$row_box xMin] >= $box_right} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set left [$row_box xMin]
    set right [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_left - $left) / $width}]
    set east_start [expr {$left + int(ceil(double($box_right - $left) / $width)) * $width}]
    set east_sites [expr {($right - $east_start) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $width
    }
  }
}

cut_rows $box

# CHANNELS AND BAND
# The channels between slices carry wires only, because a cell there has no horizontal layer
# to reach the spine over the slices. The spine keeps a free band around the keep-out and
# under it, so that the buses that bend around it find tracks on M2 to M6.
# The upper channels run on to the north edge, so that no stub of row is left above them.
set free_boxes {}
foreach {bottom top} [list $strip $lower_top $upper_bottom $die_height] {
  for {set column 1} {$column < $columns} {incr column} {
    set right [expr {$edge + $column * ($slice_width + $channel)}]
    lappend free_boxes [list [expr {$right - $channel}] $bottom $right $top]
  }
}
set band 6.0
lappend free_boxes [list [expr {$keepout_x - $band}] $lower_top \
  [expr {$keepout_x + 36.0 + $band}] [expr {$keepout_y + 36.0 + $band}]]
# The slices' pin edges keep 2 um free for their pins' wires; their far edges need no halo, so
# that the south strip's rows reach up to the lower row: with a 2 um halo all round, the strip
# had ten full rows, and its port cells and their hold buffers filled them (cts-12)
lappend free_boxes [list 0 $lower_top $die_width [expr {$lower_top + 2.0}]]
lappend free_boxes [list 0 [expr {$upper_bottom - 2.0}] $die_width $upper_bottom]
# Above the upper row the rows would reach no strap
lappend free_boxes [list 0 [expr {$upper_bottom + $slice_height}] $die_width $die_height]
foreach free_box $free_boxes {
  set free_box [lmap value $free_box { expr {round($value * $dbu)} }]
  odb::dbBlockage_create $block {*}$free_box
  cut_rows $free_box
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 0

# PINS
# Read and write ports on the south edge, snoop and swap on the west end of the spine,
# AHB-Lite, scan, clocks and resets on the north edge with core_clk in its middle. South and
# north pins are on M7, the layer the top has over the slices; west pins on M4 and M6. Vertical
# slots stay clear of the M7 strap pairs (1.184 um every 10.8 um from 2 um into the core).
proc ports_of {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend found [list $base $bit $name]
  }
  set sorted [lsort -index 0 [lsort -integer -index 1 $found]]
  return [lmap entry $sorted {lindex $entry 2}]
}

proc slots_along {length layers} {
  set slots {}
  foreach {layer offset step} $layers {
    for {set position [expr {$offset + 24 * $step}]} {$position < $length - 2.0} {set position [expr {$position + $step}]} {
      if {$layer eq "M7"} {
        set phase [expr {fmod($position - 1.08 - 2.0 + 1080.0, 10.8)}]
        if {$phase < 1.4 || $phase > 10.5} continue
      }
      lappend slots [list $position $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

# Places names on every stride-th slot, with the name at the given index nearest the centre
proc place_run {names slots side centre anchor {stride 1}} {
  global die_width die_height
  set first 0
  foreach slot $slots {
    if {[lindex $slot 0] >= $centre} break
    incr first
  }
  set first [expr {$first - $anchor * $stride}]
  if {$first < 0 || $first + $stride * ([llength $names] - 1) >= [llength $slots]} {
    error "pins: [llength $names] pins do not fit the $side edge"
  }
  foreach name $names {
    lassign [lindex $slots $first] position layer
    set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    switch $side {
      south { set location [list $position 0] ; set size [list $width 0.3] }
      north { set location [list $position $die_height] ; set size [list $width 0.3] }
      west  { set location [list 0 $position] ; set size [list 0.3 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr first $stride
  }
}

set horizontal [slots_along $die_width {M7 0.016 0.128}]
set vertical [slots_along $die_height {M4 0.012 0.144 M6 0.016 0.128}]

set south {}
foreach pattern {rd_req_* rd_ret_* wr_*} {
  lappend south {*}[ports_of $pattern]
}
# The read and write buses cross the lower row on M7 alone, so their pins take every other
# slot and spread over the two middle slices. No pin lies below the keep-out and its band: a
# bus wire there met the keep-out and had to turn in the gap under it, where the third
# slice's pins already turn (grt-3 of the top).
set south_slots {}
foreach slot $horizontal {
  set position [lindex $slot 0]
  if {$position > $keepout_x - $band && $position < $keepout_x + 36.0 + $band} continue
  lappend south_slots $slot
}
place_run $south $south_slots south [expr {$die_width / 2}] [expr {[llength $south] / 2}] 2

set west {}
foreach pattern {snp_* ts_*} {
  lappend west {*}[ports_of $pattern]
}
set spine_middle [expr {($lower_top + $upper_bottom) / 2}]
place_run $west $vertical west $spine_middle [expr {[llength $west] / 2}]

set north_west {}
foreach pattern {ahb_* fabric_clk fabric_rst_n} {
  lappend north_west {*}[ports_of $pattern]
}
set north_east {}
foreach pattern {core_rst_n scan_clk scan_mode scan_en scan_in* scan_out*} {
  lappend north_east {*}[ports_of $pattern]
}
set north [concat $north_west core_clk $north_east]
place_run $north $horizontal north [expr {$die_width / 2}] [llength $north_west]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no edge for [join $unplaced]"
}

write_db $build/macros_pins.odb
