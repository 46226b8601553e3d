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

# THRESHOLD SWAPS
# A cell of another threshold flavour has the same footprint and pins, so swapping one needs
# no new routing. The launching cells of the shortest paths at FF become slower flavours
# until hold has its margin, where the paths through them keep their setup margin at SS;
# the drivers of nets over the slew limit become faster flavours where hold allows. Only
# what a swap cannot reach is left to buffers, which need routing.
set swap_hold_margin 6
set swap_setup_floor 15
set swap_hold_floor 20

# Instances are handled as timing objects throughout: their names carry brackets, which the
# name lookups would read as patterns
proc flavour_cell {cell step} {
  # step 1: one flavour slower (SL to L, L to R); step -1: one flavour faster
  set name [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  # Each corner has its own library of the cell: any one names the master
  return [lindex [get_lib_cells -quiet */$base[lindex $order $index]] 0]
}

proc swap_flavour {cell lib_cell} {
  set old [get_property $cell ref_name]
  replace_cell $cell $lib_cell
  return "$old [get_property $lib_cell name]"
}

# The worst slack of a kind (slack_max, slack_min) at any output pin of an instance
proc output_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_for_hold {margin setup_floor} {
  set swaps 0
  for {set pass 0} {$pass < 4} {incr pass} {
    # Path data are collected before anything changes: the launching cell first
    set starts {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set cells {}
      foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      lappend starts $cells
    }
    if {[llength $starts] == 0} break
    set swapped 0
    set done [dict create]
    foreach cells $starts {
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $done $name]} break
        set lib_cell [flavour_cell $cell 1]
        if {$lib_cell eq ""} continue
        if {[output_slack $cell slack_max] < $setup_floor + 25} continue
        set change [swap_flavour $cell $lib_cell]
        if {[output_slack $cell slack_max] < $setup_floor} {
          swap_flavour $cell [lindex [get_lib_cells */[lindex $change 0]] 0]
          continue
        }
        puts "eco: $name $change"
        dict set done $name 1
        incr swapped
        break
      }
    }
    puts "eco: hold pass $pass, [llength $starts] endpoints under $margin ps, $swapped cells swapped to a slower flavour"
    incr swaps $swapped
    if {$swapped == 0} break
  }
  return $swaps
}

proc swap_for_slew {hold_floor} {
  set swaps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
      # The report prints names plainly: brackets are escaped for the lookup
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        error "eco: slew report pin $name not found"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set swapped 0
    dict for {name cell} $drivers {
      set lib_cell [flavour_cell $cell -1]
      if {$lib_cell eq ""} continue
      if {[output_slack $cell slack_min] < $hold_floor} continue
      puts "eco: $name [swap_flavour $cell $lib_cell]"
      incr swapped
    }
    puts "eco: slew pass $pass, [dict size $drivers] drivers of pins over the limit, $swapped swapped to a faster flavour"
    incr swaps $swapped
    if {$swapped == 0} break
  }
  return $swaps
}

set hold_swaps [swap_for_hold $swap_hold_margin $swap_setup_floor]
set slew_swaps [swap_for_slew $swap_hold_floor]
puts "eco: $hold_swaps hold swaps, $slew_swaps slew swaps"
# The incremental worst-slack figure goes stale after replace_cell (-1012.7 ps reported on
# route-9 where the worst path had +18.6 ps), so timing is computed again in full
sta::delays_invalid
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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
repair_timing -hold -hold_margin $swap_hold_margin -max_buffer_percent 5 -verbose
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

# WIRES
# A net whose pins changed, or whose cells moved or changed master, counts as changed. With
# none, the swaps stand on the routed wires. Otherwise every signal wire goes and the router
# starts again from the global routes: the routed wires kept, it stopped each time in a later
# round on a pin of an unchanged cell that had no access point (DRT-1231: final-1, final-4, and
# twice in final-6, each retry another 35 minutes of first round), while the full routing of
# the slice from its global routes (route-11) ended clean.
set cells_after [cell_states]
set pins_after [net_pins]
set changed 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed
  }
}
set nets 0
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    incr nets
  }
}
if {$changed == 0 && $nets == 0} {
  puts "eco: no cell or net changed"
  global_route -end_incremental
  fill_rows
  return
}
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed cells and $nets nets changed, $destroyed wires removed"
global_route -end_incremental

# ROUTING
route_detail eco
finish_routing eco
