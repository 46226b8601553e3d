read_db $::env(INPUT)

# Cells, macros, pins and blockages, without the supply grid
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE)
