source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The scan flop has two more pins, which swapMaster refuses, so the flop is rebuilt under
# its own name with its own connections
proc rebuild {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# SCAN FLOPS
# Every flop but the synchronizers takes the scan flop of its flavour and drive. The
# synchronizers stay plain, so no chain starts, passes or ends on one of their stages.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  if {[string match *u_sync* [$inst getName]]} {
    incr kept
    continue
  }
  set inst [rebuild $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]]
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"

# CLOCK GATES
# Synthesis tied the test enable of its own gates low; in shift every gate must pass the clock
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm SE] getNet]
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    [$inst findITerm SE] connect $scan_enable
    incr gates
  }
}
puts "scan: $gates clock gates moved to scan_en"

# A net left with no load loses its drivers, and their inputs after them, so that no tie-off
# of an old scan output stays behind under the port's name
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} continue
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      remove_unloaded $input
    }
  }
}

# LOCATIONS
# A first placement gives every flop a place, so that each chain follows the layout
global_placement -density 0.60

# CHAINS
# Each clock's chains take equal shares of its flops in strips from west to east. A chain
# snakes down and up columns of its strip, so it starts and ends at the north edge, where
# the scan pins are.
set scan_width [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
if {$level eq "rce_slice"} {
  set chains [dict create clk {0 1 2 3}]
} else {
  set own [expr {$scan_width - 4}]
  set chains [dict create core_clk [list $own [expr {$own + 1}] [expr {$own + 2}]] \
    fabric_clk [list [expr {$own + 3}]]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc share {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

dict for {clock ports} $chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list {*}[center $inst] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set strips [share $flops [llength $ports]]

  foreach port $ports strip $strips {
    set left [lindex $strip 0 0]
    set right [lindex $strip end 0]
    set columns [expr {max(2, 2 * round(($right - $left) / (20.0 * $dbu * 2)))}]
    set order {}
    set downward 1
    foreach column [share $strip $columns] {
      set column [lsort -integer -index 1 $column]
      if {$downward} {
        set column [lreverse $column]
      }
      lappend order {*}[lmap flop $column {lindex $flop 2}]
      set downward [expr {!$downward}]
    }

    set head [$block findBTerm "scan_in\[$port\]"]
    set net [$head getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $head connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [net_of [$inst findITerm QN]]
    }
    set tail [$block findBTerm "scan_out\[$port\]"]
    set old [$tail getNet]
    $tail disconnect
    $tail connect $net
    if {$old ne "NULL" && $old ne $net} {
      remove_unloaded $old
    }
    puts "scan: chain $port on $clock, [llength $order] flops"
  }
}

# SLICE CHAINS
# Chains 4s to 4s+3 run through slice s, whose chains the slice's own flow has stitched
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rce_slice"} continue
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice]} {
    error "scan: cannot tell the index of slice [$inst getName]"
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $slice + $chain}]
    set head [$block findBTerm "scan_in\[$port\]"]
    set input [$inst findITerm "scan_in\[$chain\]"]
    if {[$input getNet] ne [$head getNet]} {
      error "scan: scan_in\[$port\] does not reach [$inst getName]/scan_in\[$chain\]"
    }
    set tail [$block findBTerm "scan_out\[$port\]"]
    set old [$tail getNet]
    set net [net_of [$inst findITerm "scan_out\[$chain\]"]]
    $tail disconnect
    $tail connect $net
    if {$old ne "NULL" && $old ne $net} {
      remove_unloaded $old
    }
  }
  puts "scan: slice $slice joined to chains [expr {4 * $slice}] to [expr {4 * $slice + 3}]"
}

# Tie cells left with no load once the scan outputs were taken from them
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

write_db $build/scan.odb
