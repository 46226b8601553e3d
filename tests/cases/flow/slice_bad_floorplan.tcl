# Deliberate failing input for check_floorplan: the east source buffer faces outward and
# rr_valid is moved to the south edge.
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
write_db $::env(OUTPUT)
