set design $::env(CHECK_DESIGN)
set limit 32.0

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach abstract [split [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]] {
    if {$abstract ne ""} {
      read_lef $abstract
    }
  }
  read_verilog $design
  link_design $::env(CHECK_TOP)
}

# COUNT
# Taps, fill and decap are physical only and do not count as cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "check_vt: [$master getName] has no threshold flavour"
  }
  dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  error "check_vt: no standard cells in $design"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "check_vt: FAIL"
  exit 1
}
puts "check_vt: PASS"
