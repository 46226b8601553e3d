source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# SRAMS
# The source buffers stand against the far (south) edge at the west and east ends, pins
# (on the left edge of the view) facing inward, so the west one is mirrored
lassign [instances_of fakeram_256x128] west_source east_source
set source_width [expr {[[$west_source getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$west_source getName] -orientation MY \
  -location [list $core_left $core_bottom]
place_macro -macro_name [$east_source getName] -orientation R0 \
  -location [list [expr {$core_right - $source_width}] $core_bottom]

# The packed buffer and the remap store stand on the far edge on either side of a
# 12 um channel up the middle, pins facing it, where the packer and write-out sit
set channel 12.0
set middle [expr {($core_left + $core_right) / 2}]
set ring [lindex [instances_of fakeram_256x64] 0]
set remap [lindex [instances_of fakeram7_128x64] 0]
set ring_width [expr {[[$ring getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$ring getName] -orientation MY \
  -location [list [expr {$middle - $channel / 2 - $ring_width}] $core_bottom]
place_macro -macro_name [$remap getName] -orientation R0 \
  -location [list [expr {$middle + $channel / 2}] $core_bottom]

foreach inst [instances_of fakeram*] {
  $inst setPlacementStatus FIRM
}

# TAPS
# Rows stop 2 um short of each SRAM, so nothing is placed in its pin channel edge
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Every pin is on the north edge, which faces the spine. The package keep-out (36 um wide, its
# centre at 60% of the top's width) stands in the spine right over the pin edge of the third
# lower-row slice, from 0.4 w - 19.8 to 0.4 w + 16.2 um of a slice w um wide, so no pin goes
# there or within 2 um of it. Read return comes in west of that span, which holds nothing else.
# The clock is at the first slot east of it, close to the middle of the edge, and the abort
# path (snoop and swap), the sequencer handshake, scan and write-out follow eastwards.
set keepout_west [expr {0.4 * $die_width - 19.8 - 2.0}]
set keepout_east [expr {0.4 * $die_width + 16.2 + 2.0}]
set west_groups {rr_}
set east_groups {ts_ sn_ rst_n sq_ scan_ wo_}

proc ports_of {prefix} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0} continue
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend found [list $base $bit $name]
  }
  set sorted [lsort -integer -index 1 $found]
  set sorted [lsort -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Slots alternate between M3 (every third track) and M5 (every third track, clear of the
# M5 straps of the power grid, which are 0.312 um wide every 5.4 um from 0.3 um into the core)
set slots {}
for {set x [expr {0.009 + 0.036 * 30}]} {$x < $die_width - 1.0} {set x [expr {$x + 0.108}]} {
  lappend slots [list $x M3]
}
for {set x [expr {0.012 + 0.048 * 24}]} {$x < $die_width - 1.0} {set x [expr {$x + 0.144}]} {
  set phase [expr {fmod($x - $core_left - 0.3 + 5.4 * 100, 5.4)}]
  if {$phase > -0.15 && $phase < 0.46} continue
  if {$phase > 5.25} continue
  lappend slots [list $x M5]
}
set west_slots {}
set east_slots {}
foreach slot [lsort -real -index 0 $slots] {
  set x [lindex $slot 0]
  if {$x < $keepout_west} {
    lappend west_slots $slot
  } elseif {$x > $keepout_east} {
    lappend east_slots $slot
  }
}

set west {}
foreach prefix $west_groups {
  lappend west {*}[ports_of $prefix]
}
set east {}
foreach prefix $east_groups {
  lappend east {*}[ports_of $prefix]
}
if {[llength $west] > [llength $west_slots] || [llength $east] >= [llength $east_slots]} {
  error "pins: [llength $west] west and [llength $east] east pins do not fit [llength $west_slots]\
    and [llength $east_slots] slots beside the keep-out span"
}
puts [format "pins: %d of %d slots west of %.1f um, %d of %d east of %.1f um" \
  [llength $west] [llength $west_slots] $keepout_west [expr {[llength $east] + 1}] [llength $east_slots] $keepout_east]

proc place_at {name slot height} {
  lassign $slot x layer
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name $name -layer $layer -location [list $x $height] \
    -pin_size [list $width 0.3] -force_to_die_boundary
}

# West pins end at the span, east pins start after the clock
set index [expr {[llength $west_slots] - [llength $west]}]
foreach name $west {
  place_at $name [lindex $west_slots $index] $die_height
  incr index
}
place_at clk [lindex $east_slots 0] $die_height
set index 1
foreach name $east {
  place_at $name [lindex $east_slots $index] $die_height
  incr index
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - $placed}] ports have no group"
}

write_db $build/macros_pins.odb
