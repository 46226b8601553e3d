source flow/load.tcl

set corner [lindex $corners 0]
file mkdir $build/abstract

# A driving cell on a port would add its delay to every arc of the view
set_drive 0 [all_inputs]

set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name rce_slice_$corner -cell_name rce_slice $build/abstract/rce_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/rce_slice.lef
}
