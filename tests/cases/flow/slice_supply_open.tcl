# Deliberate failing input for check_flow: three cells lose their VDD connection.
read_db $::env(INPUT)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![string match INVx* [[$inst getMaster] getName]]} continue
  [$inst findITerm VDD] disconnect
  if {[incr count] == 3} break
}
write_db $::env(OUTPUT)
