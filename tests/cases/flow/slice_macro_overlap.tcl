# Deliberate failing input for check_flow: the packed buffer is moved onto the west source
# buffer, off the manufacturing grid.
read_db $::env(INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setLocation 2001 2001
  }
}
write_db $::env(OUTPUT)
