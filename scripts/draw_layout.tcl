# =============================================================================
# draw_layout.tcl : picture of the routed layout for the README
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply mesh on M8 and M9 would hide the signal wires below it
set options {}
foreach layer {M8 M9 V8} {
  lappend options -display_option [list Layers/$layer false]
}

save_image -width 1024 {*}$options $::env(IMAGE_FILE)
