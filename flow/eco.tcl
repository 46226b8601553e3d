# Scan enable is free in the flow, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# EXTRACTED TIMING
# The routing stage's parasitics
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PLACEMENT BEFORE
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]

# REPAIR
# Unchanged cells stay where they are; only new and resized cells move
global_route -start_incremental

# Every output port that switches gets a buffer of its own beside its pin, where the tree
# stage's scan reorder joined a chain's last flop to the port's net
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $master]} continue
  if {[string match BUF* $master] && [llength [$net getITerms]] == 1} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - round(0.5 * $dbu))}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - round(0.27 * $dbu))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "port_buffer_$port_buffers"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set outside [odb::dbNet_create $block "port_buffer_${port_buffers}_net"]
  $bterm connect $outside
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outside
  incr port_buffers
}
puts "eco: $port_buffers output ports buffered"
repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 2 -max_buffer_percent 5 -verbose
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# WIRES OF CHANGED NETS
# A net whose pins changed, or whose cells moved or changed master, loses its wires and is
# routed again
set cells_after [cell_states]
set pins_after [net_pins]
set touched [dict create]

proc touch_nets {inst} {
  upvar touched touched
  set added 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr added
    }
  }
  return $added
}

# A changed cell can take the access points of its neighbours' pins, and the router then stops
# (DRT-1231) on a net that was not touched, so the nets of cells within 1 um of a changed cell
# are routed again too
set margin [expr {round(1.0 * $dbu)}]
set changed_boxes {}
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  set inst [$block findInst $name]
  touch_nets $inst
  set box [$inst getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    incr neighbours [touch_nets $inst]
    break
  }
}
puts "eco: $neighbours nets of neighbouring cells added"

dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set touched $name 1
    }
  }
}
if {[dict size $touched] == 0} {
  puts "eco: no net changed"
  global_route -end_incremental
  fill_rows
  return
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets changed, $destroyed wires removed"
global_route -end_incremental

# ROUTING
route_detail eco
finish_routing eco
