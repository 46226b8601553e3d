set run $::env(RUN)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The kit's views carry timing groups on output ports that OpenSTA skips
suppress_msg 1212
# Typical corner (TT 0.7 V 25 C) for every threshold flavour in the netlists
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                  SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}

# The SRAM views give pin loads only. Their power is counted from the enables further down.
set sram_milliwatts [dict create fakeram_256x128 2.4 fakeram_256x64 1.4 fakeram7_128x64 0.9]
foreach macro [dict keys $sram_milliwatts] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design alterf_rce

set slices [get_cells {g_slice[*].u_slice}]
if {[llength $slices] == 0} {
  puts "power: FAIL ($run: no slice instances in the top netlist)"
  exit 1
}

# PARASITICS
# Without SPEF the loads are pin capacitances alone
set parasitics "none (pin loads only)"
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  set parasitics "SPEF"
}

# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# ACTIVITY
# A gated clock toggles less often than its clock's period says, which is what the activity file is for
suppress_msg 1452 1453
if {![file exists $::env(VCD)] || [file size $::env(VCD)] == 0} {
  puts "power: FAIL ($run: no activity file $::env(VCD))"
  exit 1
}
sta::redirect_string_begin
read_vcd -scope rce_power_tb/bench/dut $::env(VCD)
report_activity_annotation
set annotation [sta::redirect_string_end]

set annotated 0
set unannotated 0
regexp {vcd\s+(\d+)} $annotation match annotated
regexp {unannotated\s+(\d+)} $annotation match unannotated
set pins [expr {$annotated + $unannotated}]
set coverage [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]

# STANDARD CELLS
# Groups in order: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
set groups [sta::design_power [sta::cmd_scene]]
set cells {0.0 0.0 0.0 0.0}
foreach group {1 2 3} {
  for {set part 0} {$part < 4} {incr part} {
    lset cells $part [expr {[lindex $cells $part] + 1000.0 * [lindex $groups [expr {4 * $group + $part}]]}]
  }
}
lassign $cells internal switching leakage cell_total

# A slice's own figure includes its SRAM views, which are taken out again
set macros {}
foreach macro [dict keys $sram_milliwatts] {
  lappend macros {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
set slice_milliwatts {}
foreach slice $slices {
  set watts [lindex [sta::instance_power $slice [sta::cmd_scene]] 3]
  foreach macro $macros {
    if {[string first "[get_full_name $slice]/" [get_full_name $macro]] == 0} {
      set watts [expr {$watts - [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
    }
  }
  lappend slice_milliwatts [expr {1000.0 * $watts}]
}

# SRAMS
# A cycle costs the full figure with the enable high and 5% with it low
foreach macro [dict keys $sram_milliwatts] {
  set sram_count($macro) 0
  set sram_enabled($macro) 0
  set sram_power($macro) 0.0
}
set cycles 0
set sram_total 0.0
set idle_asserted 0
set window_log [open $::env(WINDOW_LOG)]
while {[gets $window_log line] >= 0} {
  regexp {^POWER window \S+ \S+ ns cycles (\d+)} $line match cycles
  if {[regexp {^POWER sram (\S+) (.*) enabled (\d+) asserted (\d+)} $line match macro path enabled asserted]} {
    set share [expr {$cycles > 0 ? double($enabled) / $cycles : 1.0}]
    set milliwatts [expr {[dict get $sram_milliwatts $macro] * ($share + 0.05 * (1.0 - $share))}]
    incr sram_count($macro)
    incr sram_enabled($macro) $enabled
    set sram_power($macro) [expr {$sram_power($macro) + $milliwatts}]
    set sram_total [expr {$sram_total + $milliwatts}]
    if {[regexp {g_slice\[(\d+)\]} $path match slice] && $slice ni $::env(ACTIVE_SLICES)} {
      incr idle_asserted $asserted
    }
  }
}
close $window_log

# Full load has every SRAM enabled in every cycle, whatever the window's own enables
set counted 0
set placed 0
set sram_every_cycle 0.0
foreach macro [dict keys $sram_milliwatts] {
  set count [llength [get_cells -hierarchical -filter "ref_name == $macro"]]
  incr counted $sram_count($macro)
  incr placed $count
  set sram_every_cycle [expr {$sram_every_cycle + $count * [dict get $sram_milliwatts $macro]}]
}
set total [expr {$cell_total + $sram_total}]

# REPORT
puts ""
puts "run $run: window $::env(WINDOW) ns, $cycles core cycles, TT 0.7 V 25 C, parasitics $parasitics"
puts [format "activity: %d of %d leaf pins annotated (%.1f%%)" $annotated $pins $coverage]
puts ""
puts [format "%-26s %10s %10s %10s %10s" "" "internal" "switching" "leakage" "total mW"]
puts [format "%-26s %10.3f %10.3f %10.4f %10.3f" "standard cells" $internal $switching $leakage $cell_total]
foreach macro [dict keys $sram_milliwatts] {
  set enabled_share [expr {$cycles > 0 && $sram_count($macro) > 0 ? 100.0 * $sram_enabled($macro) / ($cycles * $sram_count($macro)) : 0.0}]
  puts [format "%-26s %32s %10.3f   enabled in %.1f%% of cycles" "$macro x $sram_count($macro)" "" $sram_power($macro) $enabled_share]
}
puts [format "%-26s %32s %10.3f" "SRAMs" "" $sram_total]
puts [format "%-26s %32s %10.3f" "total" "" $total]
puts [format "%-26s %32s %10.3f" "SRAMs enabled every cycle" "" $sram_every_cycle]
puts ""
puts "standard cells by slice (mW): [join [lmap value $slice_milliwatts {format %.3f $value}] { }]"
puts "SRAM enables asserted in idle slices: $idle_asserted (active slices: $::env(ACTIVE_SLICES))"

set result [open $::env(RESULT) w]
puts $result "cells $cell_total"
puts $result "srams $sram_total"
puts $result "total $total"
puts $result "srams_every_cycle $sram_every_cycle"
puts $result "idle_asserted $idle_asserted"
close $result

# Every step must have seen its input, or the figures mean nothing
set problems {}
if {$cycles == 0} {
  lappend problems "no cycles in the window"
}
if {$counted != $placed || $placed == 0} {
  lappend problems "$counted SRAM counts for $placed SRAM instances"
}
if {$coverage < $::env(MINIMUM_COVERAGE)} {
  lappend problems [format "%.1f%% of pins annotated, below %s%%" $coverage $::env(MINIMUM_COVERAGE)]
}
if {[llength $problems] > 0} {
  puts "power: FAIL ($run: [join $problems {, }])"
  exit 1
}
