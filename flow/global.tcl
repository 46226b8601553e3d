source flow/load.tcl

# PLACEMENT
# Starts from the placement that ordered the chains, now driven by timing in the slice. At the
# top the timing-driven pass did not finish its first virtual repair in 15 minutes, and the
# routability pass cannot help: its overflow lies over the slices, where the top has only M7.
# The top is placed for wire length and repaired afterwards. Its cells fill a tenth of the
# spine, so a low density spreads them and leaves tracks for the buses.
# In the slice, the tree, hold and repair buffers took 10 um bins from 0.60 to 0.78 of their
# area, while the corner over the east source buffer stayed empty, so the slice is placed at 0.50.
if {$level eq "rce_slice"} {
  global_placement -skip_initial_place -timing_driven -routability_driven -density 0.50
} else {
  global_placement -skip_initial_place -density 0.40
}

# REPAIR
# A macro pin carries no slew limit, so a long net into a slice pin would stay unbuffered:
# in the top a 350 um read-broadcast branch took 850 ps. Wires are cut every 100 um.
# Both modes hold scan_en by case analysis, which hides its net from repair. It is set
# free here so that its tree gets buffered like any other net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length 100
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# Cells added by repair join the supply nets
global_connect

write_db $build/global.odb
