# =============================================================================
# draw_placement.tcl : picture of the placed layout for the README
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells are too small to draw one by one at this size, so the picture shows
# the macros over a map of cell density, with the metal layers hidden.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Heat Maps/Placement Density} true}

save_image -width 640 {*}$options $::env(IMAGE_FILE)
