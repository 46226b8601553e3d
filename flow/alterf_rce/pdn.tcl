source flow/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the cells in the spine, the strips and the channels. M7 straps
# run over the whole die and reach each slice's M6 straps. M8 and M9 carry the supply from the
# bumps, which stand every 50 um for each rail, VSS 25 um off VDD in both directions, so each
# M8 and M9 strap lies under a line of bumps.
set core_left 1.08
set core_bottom 1.08
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50 \
  -offset [expr {25.0 - 0.8 - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 \
  -offset [expr {25.0 - 0.8 - $core_left}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 cuts stand closer than the deck allows, and so do the V8 cuts of wide straps
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices bring their supply as M6 straps, which the M7 straps cross
define_pdn_grid -name slices -macro -cells rce_slice -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
