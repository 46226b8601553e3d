source flow/load.tcl

set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 to M6, whose resistance is near M5's, not the platform's clock default
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops beside them. Their clock pins are taken off the net here and joined to the register
# tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rce_slice"} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# CLOCK GATES
# Synthesis maps the gates to RVT. The tree is LVT, and a branch behind an RVT gate balanced
# at SS arrives 60 ps early at FF, which breaks hold on the scan paths between branches.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\w+_ASAP7_75t_)R$} $name -> base]} {
    $inst swapMaster [$db findMaster ${base}L]
  }
}

# TREE
# Level balancing keeps the branches behind the clock gates as deep as the free ones
# LVT buffers keep the insertion delay, and with it the spread between branches, short
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 -balance_levels -repair_clock_nets

# Nets of the tree below a net, through buffers and inverters but not through gates
proc tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# SCAN ORDER
# Neighbours on a chain shift on the same edge, so hold on each scan input is the skew between
# their branches. Each chain is walked from its scan_in port and laid again leaf by leaf: the
# flops of one leaf net in a row, leaves taken nearest first. Only the steps between leaves
# then need hold buffers. Buffers left driving nothing are removed.
proc driven_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend loads {*}[driven_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set reordered 0
foreach head [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$head getName] -> port]} continue
  set flops {}
  set net [$head getNet]
  set head_net ""
  while {1} {
    set next ""
    foreach iterm [driven_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
        if {$head_net eq ""} {
          set head_net [$iterm getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $flops]} continue

  # The load that the last flop drives towards scan_out: the port, or the first of the buffers
  # that lead to the port and to nothing else. Repair can have put a buffer ahead of the port's
  # own one, and one that also feeds logic must stay with the old last flop.
  set tail_port [$block findBTerm "scan_out\[$port\]"]
  set tail_loads {}
  set toward [$tail_port getNet]
  while {$toward ne $net} {
    set driver [$toward getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set sinks [expr {[llength [$toward getITerms]] - 1 + [llength [$toward getBTerms]]}]
    if {$sinks != 1} break
    set input [[$driver getInst] findITerm A]
    set tail_loads [list $input]
    set toward [$input getNet]
  }

  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set here [location [lindex $flops 0]]
  set order {}
  while {[dict size $groups]} {
    set nearest ""
    set best 1e18
    dict for {leaf members} $groups {
      foreach inst $members {
        set gap [distance $here [location $inst]]
        if {$gap < $best} {
          set best $gap
          set nearest $leaf
        }
      }
    }
    set members [dict get $groups $nearest]
    dict unset groups $nearest
    while {[llength $members]} {
      set pick 0
      set best 1e18
      for {set index 0} {$index < [llength $members]} {incr index} {
        set gap [distance $here [location [lindex $members $index]]]
        if {$gap < $best} {
          set best $gap
          set pick $index
        }
      }
      set inst [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order $inst
      set here [location $inst]
    }
  }

  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $tail_loads]} {
    foreach iterm $tail_loads {
      $iterm connect $net
    }
  } else {
    $tail_port disconnect
    $tail_port connect $net
  }
  incr reordered
  puts "tree: chain $port laid again over [llength $order] flops and [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]] leaf nets"
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "tree: $reordered chains laid again"

# SRAM CLOCK TAPS
# The SRAM views ask for about 50 ps of hold on every input. Each SRAM clock joins the
# nearest net of its own tree that arrives about 100 ps before the mean flop, which gives that
# hold without delay buffers on some 500 inputs; their setup slack is over 300 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *DFF* $cell] && ![string match SDF* $cell]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set target [expr {$mean - 100.0}]
puts [format "tree: mean flop clock arrival %.1f ps at SS, SRAM clock target %.1f ps" $mean $target]

foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e12
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival eq "" || abs($arrival - $target) > 30.0} continue
    lassign [$driver getAvgXY] found net_x net_y
    set here [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "tree: no net of the tree below [$root getName] arrives near $target ps for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "tree: %s clock on %s, %.1f um from its driver, which switches at %.1f ps" \
    [[$iterm getInst] getName] [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] $best_arrival]
}
write_db $build/tree.odb
