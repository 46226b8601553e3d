source flow/load.tcl
source flow/routing.tcl

# ECO
# The last setup and hold misses are repaired on the routed database, on extracted parasitics
source flow/eco.tcl

# PORT NET NAMES
# Repair can leave an output's old net, which still feeds logic inside, under the port's own
# name while the port gets a new net. write_verilog then writes the old net as the port's bit,
# which gives the port two drivers in the netlist (route-7: ts_req_entry[3:1] and scan_out[0]),
# so the old net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[$bterm getName]_inside"
    puts "final: net [$bterm getName] renamed [$net getName]"
  }
}

# DATABASE AND NETLIST
# Written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $build/final_pg.v

# EXTRACTION
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# TIMING ON EXTRACTED PARASITICS
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
report_stage
report_clock_skew -digits 1
