# Deliberate failing input for check_floorplan: the east source buffer faces outward,
# rr_valid is moved to the south edge and wo_valid under the keep-out span.
read_db $::env(INPUT)
set block [ord::get_db_block]
set sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend sources [list [lindex [$inst getOrigin] 0] $inst]
  }
}
set east [lindex [lsort -integer -index 0 $sources] end 1]
$east setPlacementStatus PLACED
$east setOrient MY
$east setPlacementStatus FIRM
place_pin -pin_name rr_valid -layer M3 -location {20 0} -pin_size {0.018 0.3} -force_to_die_boundary
set die [$block getDieArea]
set middle [expr {0.4 * ([$die xMax] - [$die xMin]) / [$block getDbUnitsPerMicron] - 1.8}]
place_pin -pin_name wo_valid -layer M3 -location [list $middle [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]] \
  -pin_size {0.018 0.3} -force_to_die_boundary
write_db $::env(OUTPUT)
