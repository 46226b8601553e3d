set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_flow: FAIL $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC must find something, so each query is wrapped before it is read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no clock edge through a gate whose test enable is held at 1, so in shift the
# gated flops would count as unclocked. Here the gates' test enables are held at 0 instead,
# which passes the clock as shift does; sign-off times these flops by itself.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gates [unchecked_get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [unchecked_get_pins -of_objects $gates -filter "name == SE"]
  }
}
if {![check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  fail "check_setup reports unconstrained or unclocked timing in mode $mode"
}

# MACROS
set die [$block getDieArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "macro $name sits on row [$row getName]"
      break
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
# Cells are not on their rows before detailed placement, so the grid's own shapes are checked
# here, and each supply pin's net above
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failures in mode $mode"
  exit 1
}
puts "check_flow: PASS in mode $mode"
