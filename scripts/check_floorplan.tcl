source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# MACROS AND AREA
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]
puts [format "check_floorplan: die %.3f x %.3f um (%.3f:1), utilization %.1f%%" \
  $die_width $die_height $aspect $utilization]

proc by_master {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# PINS
# Returns the edge of the die that a pin lies on
proc edge_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# SCAN CHAINS
# Follows a net through repair buffers to the next scan input or scan output
proc next_in_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
      return [list block [list $inst $chain]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_in_chain [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Follows each chain from its scan_in port through SI and QN to a scan_out port
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  set visited [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set flops {}
    set tail ""
    while {$net ne "NULL"} {
      lassign [next_in_chain $net] kind object
      if {$kind eq "port"} {
        set tail $object
        break
      }
      if {$kind eq "block"} {
        lassign $object inst chain
        lappend flops [list block [$inst getName] $chain]
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        continue
      }
      if {$kind ne "flop" || [dict exists $visited [$object getName]]} break
      dict set visited [$object getName] 1
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    dict set chains $index [list $tail $flops]
  }
  return $chains
}

proc check_chains {expected clock_of_chain {blocks {}}} {
  set block [ord::get_db_block]
  set chains [trace_chains]
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
      if {[string match *u_sync* [$inst getName]]} {
        fail "synchronizer flop [$inst getName] is in a chain"
      }
    } elseif {[string match DFFHQN* $master] && ![string match *u_sync* [$inst getName]]} {
      fail "[$inst getName] is a flop without scan"
    }
  }
  set chained 0
  set count 0
  dict for {index chain} $chains {
    lassign $chain tail flops
    if {[dict exists $blocks $index]} {
      lassign [dict get $blocks $index] block_name block_chain
      if {$tail ne "scan_out\[$index\]" || [llength $flops] != 1 ||
          [lindex $flops 0] ne [list block $block_name $block_chain]} {
        fail "chain $index does not run from scan_in\[$index\] through $block_name scan chain $block_chain to scan_out\[$index\]"
      }
      continue
    }
    if {![dict exists $clock_of_chain $index]} continue
    incr count
    incr chained [llength $flops]
    if {$tail ne "scan_out\[$index\]"} {
      fail "chain $index does not end on scan_out\[$index\] (ends on '$tail' after [llength $flops] flops)"
      continue
    }
    if {![llength $flops]} {
      fail "chain $index holds no flop"
      continue
    }
    set clock [dict get $clock_of_chain $index]
    set domain [dict create]
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain [[sta::sta_to_db_inst $cell] getName] 1
    }
    set foreign 0
    foreach inst $flops {
      if {![dict exists $domain [$inst getName]]} {
        incr foreign
      }
    }
    if {$foreign} {
      fail "chain $index has $foreign flops outside the $clock domain"
    }
    puts "check_floorplan: chain $index on $clock, [llength $flops] flops"
  }
  if {$count != $expected} {
    fail "$count chains of own flops, expected $expected"
  }
  if {$chained != $scan_flops} {
    fail "$chained flops in chains, $scan_flops scan flops in the design"
  }
}

# ROUTING LAYERS
proc check_layers {signal_top} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $signal_top] getRoutingLevel]
  if {[$block getMaxRoutingLayer] != $top} {
    fail "signal routing ends on level [$block getMaxRoutingLayer], expected $signal_top"
  }
  # A wire is read path by path: each path starts on a layer and each of its shapes, wire or
  # via, names the layer that it ends on
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set highest 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set highest [expr {max($highest, [[$path cget -layer] getRoutingLevel])}]
      while {[$paths getNextShape $shape]} {
        set highest [expr {max($highest, [[$shape cget -layer] getRoutingLevel])}]
      }
    }
    if {$highest > $top} {
      fail "net [$net getName] is routed above $signal_top"
    }
  }
}

# ---------------------------------------------------------------------------
if {$level eq "rce_slice"} {
  # OUTLINE
  # The 53% is met on the routed slice. Before routing, the tree, repair and hold buffers are
  # still to come (route-7 grew from 53% placed to 56% routed, and the slice sized for that
  # growth placed at 50.5%), so a placed slice may sit down to 48%.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set lowest [expr {$routed ? 51.0 : 48.0}]
  if {$utilization < $lowest || $utilization > 55.0} {
    fail [format "utilization %.1f%% is outside %.0f%% to 55%%" $utilization $lowest]
  }
  if {![near $aspect 1.2 0.012]} {
    fail [format "aspect %.3f:1, expected 1.2:1 landscape" $aspect]
  }

  # MACROS
  set sources [by_master fakeram_256x128]
  set rings [by_master fakeram_256x64]
  set remaps [by_master fakeram7_128x64]
  if {[llength $sources] != 2 || [llength $rings] != 1 || [llength $remaps] != 1} {
    fail "expected two source buffers, one packed buffer and one remap store"
  } else {
    set sources [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $sources]
    lassign $sources west east
    set tolerance [expr {0.1 * $dbu}]
    if {[$west getOrient] ne "MY" || abs([[$west getBBox] xMin] - [$core xMin]) > $tolerance} {
      fail "west source buffer [$west getName] is [$west getOrient], not MY against the west core edge"
    }
    if {[$east getOrient] ne "R0" || abs([[$east getBBox] xMax] - [$core xMax]) > $tolerance} {
      fail "east source buffer [$east getName] is [$east getOrient], not R0 against the east core edge"
    }
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set ring [lindex $rings 0]
    set remap [lindex $remaps 0]
    if {[$ring getOrient] ne "MY" || [[$ring getBBox] xMax] > $middle} {
      fail "packed buffer [$ring getName] is [$ring getOrient], not MY west of the middle"
    }
    if {[$remap getOrient] ne "R0" || [[$remap getBBox] xMin] < $middle} {
      fail "remap store [$remap getName] is [$remap getOrient], not R0 east of the middle"
    }
    foreach inst [list $west $east $ring $remap] {
      if {abs([[$inst getBBox] yMin] - [$core yMin]) > $tolerance} {
        fail "[$inst getName] does not stand on the far (south) core edge"
      }
    }
    foreach inst [list $ring $remap] {
      if {[[$inst getBBox] xMin] < [[$west getBBox] xMax] || [[$inst getBBox] xMax] > [[$east getBBox] xMin]} {
        fail "[$inst getName] is not between the source buffers"
      }
    }
  }

  # PINS
  # The keep-out stands over x 0.4 w - 19.8 to 0.4 w + 16.2 um of the third lower-row slice's
  # pin edge: no pin within 2 um of that span. The read return pins lie west of it, clk at the
  # first place east of it, near the middle of the edge, and every other pin east of clk.
  set width [expr {[$die xMax] - [$die xMin]}]
  set span_west [expr {[$die xMin] + (0.4 * $width / $dbu - 21.8) * $dbu}]
  set span_east [expr {[$die xMin] + (0.4 * $width / $dbu + 18.2) * $dbu}]
  set clock_x [pin_x [$block findBTerm clk]]
  if {$clock_x <= $span_east || abs($clock_x - ([$die xMin] + [$die xMax]) / 2) > 0.03 * $width} {
    fail "clk is not east of the keep-out span near the middle of the pin edge"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[edge_of $bterm] ne "north"} {
      fail "pin $name is on the [edge_of $bterm] edge, not the north (spine) edge"
    }
    if {[pin_layer $bterm] ni {M3 M5}} {
      fail "pin $name is on [pin_layer $bterm], not M3 or M5"
    }
    set x [pin_x $bterm]
    if {$x >= $span_west && $x <= $span_east} {
      fail "pin $name lies under the keep-out span"
    }
    if {[string match rr_* $name] && $x > $clock_x} {
      fail "pin $name lies east of clk"
    }
    if {![string match rr_* $name] && $name ne "clk" && $x < $clock_x} {
      fail "pin $name lies west of clk"
    }
  }

  # SCAN AND LAYERS
  check_chains 4 [dict create 0 clk 1 clk 2 clk 3 clk]
  check_layers M6
}

# ---------------------------------------------------------------------------
if {$level eq "alterf_rce"} {
  # OUTLINE
  if {![near $aspect 1.6 0.016]} {
    fail [format "aspect %.3f:1, expected 1.6:1" $aspect]
  }

  # SLICES
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rce_slice" && [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      lappend slices [list $index $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set count [llength $slices]
  if {$count < 6 || $count > 8 || $count % 2} {
    fail "$count slices, expected two rows of 6 to 8"
  }
  set columns [expr {$count / 2}]
  set tolerance [expr {0.1 * $dbu}]
  set lower_top [$die yMin]
  set upper_bottom [$die yMax]
  foreach entry $slices {
    lassign $entry index inst
    set box [$inst getBBox]
    if {$index < $columns} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
      if {[$inst getOrient] ne "R0"} {
        fail "lower-row slice [$inst getName] is [$inst getOrient], not R0"
      }
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
      if {[$inst getOrient] ne "MX"} {
        fail "upper-row slice [$inst getName] is [$inst getOrient], not MX"
      }
    }
  }
  foreach row [list [lrange $slices 0 [expr {$columns - 1}]] [lrange $slices $columns end]] {
    set row [lsort -command {apply {{a b} {expr {[[[lindex $a 1] getBBox] xMin] - [[[lindex $b 1] getBBox] xMin]}}}} $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [expr {[[[lindex $row $i 1] getBBox] xMin] - [[[lindex $row [expr {$i - 1}] 1] getBBox] xMax]}]
      if {$gap <= 0 || $gap > 12.0 * $dbu + $tolerance} {
        fail [format "channel of %.2f um west of [[lindex $row $i 1] getName], expected at most 12 um" [microns $gap]]
      }
    }
    set bottoms [lsort -unique [lmap entry $row {[[lindex $entry 1] getBBox] yMin}]]
    if {[llength $bottoms] != 1} {
      fail "a row of slices is not aligned"
    }
  }
  puts [format "check_floorplan: %d slices, spine %.1f um" $count [microns [expr {$upper_bottom - $lower_top}]]]

  # KEEP-OUT
  set found ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[near [$box getDX] [expr {36 * $dbu}] $tolerance] && [near [$box getDY] [expr {36 * $dbu}] $tolerance]} {
      set found $box
    }
  }
  if {$found eq ""} {
    fail "no 36 x 36 um placement blockage for the keep-out"
  } else {
    set centre_x [microns [expr {([$found xMin] + [$found xMax]) / 2}]]
    set centre_y [microns [expr {([$found yMin] + [$found yMax]) / 2}]]
    puts [format "check_floorplan: keep-out centred at %.1f, %.1f um" $centre_x $centre_y]
    if {![near $centre_x [expr {0.6 * $die_width}] 1.0] || ![near $centre_y [expr {0.4 * $die_height}] 1.0]} {
      fail "keep-out is not centred at 60% of the width and 40% of the height"
    }
    if {[$found yMin] < $lower_top || [$found yMax] > $upper_bottom} {
      fail "keep-out does not lie in the spine"
    }
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$found xMin] && [$box yMin] <= [$found yMin] &&
          [$box xMax] >= [$found xMax] && [$box yMax] >= [$found yMax]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $layers} {
        fail "keep-out has no routing blockage on $layer"
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$found xMax] && [$found xMin] < [$box xMax] &&
          [$box yMin] < [$found yMax] && [$found yMin] < [$box yMax]} {
        fail "[$inst getName] lies in the keep-out"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} continue
          set layer [[$wire getTechLayer] getName]
          if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} continue
          if {[$wire xMin] < [$found xMax] && [$found xMin] < [$wire xMax] &&
              [$wire yMin] < [$found yMax] && [$found yMin] < [$wire yMax]} {
            fail "[$net getName] has a $layer shape in the keep-out"
            break
          }
        }
      }
    }
  }

  # PINS
  set sides {rd_* south wr_* south snp_* west ts_* west ahb_* north scan_* north
             core_clk north fabric_clk north core_rst_n north fabric_rst_n north}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern expected} $sides {
      if {[string match $pattern $name]} {
        set side $expected
        break
      }
    }
    if {$side eq ""} {
      fail "pin $name has no side in the plan"
    } elseif {[edge_of $bterm] ne $side} {
      fail "pin $name is on the [edge_of $bterm] edge, not the $side edge"
    }
  }
  set clock_x [pin_x [$block findBTerm core_clk]]
  if {abs($clock_x - ([$die xMin] + [$die xMax]) / 2) > 2.0 * $dbu} {
    fail "core_clk is not in the middle of the north edge"
  }

  # SCAN AND LAYERS
  set own [expr {4 * $count}]
  set blocks [dict create]
  foreach entry $slices {
    lassign $entry index inst
    for {set chain 0} {$chain < 4} {incr chain} {
      dict set blocks [expr {4 * $index + $chain}] [list [$inst getName] $chain]
    }
  }
  check_chains 4 [dict create $own core_clk [expr {$own + 1}] core_clk [expr {$own + 2}] core_clk \
    [expr {$own + 3}] fabric_clk] $blocks
  check_layers M7
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
