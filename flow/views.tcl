source flow/load.tcl

set corner [lindex $corners 0]
file mkdir $build/abstract

# The driving cell on the clock port would add its delay to every arc of the view
set_drive 0 [get_ports clk]

estimate_parasitics -placement
write_timing_model -library_name rce_slice_$corner -cell_name rce_slice $build/abstract/rce_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/rce_slice.lef
}
