# =============================================================================
# pnr_hooks.tcl : router-specific steps of the layout scripts
# =============================================================================

# Setup repair behind the clock tree. By default the router's repair sizes
# every cell for slack and area, most of them on paths that met, and the
# faster cells then need thousands of hold buffers. Only the cells of
# failing paths are changed here.
proc repair_setup_on_tree {args} {
  repair_timing -setup -few_cells {*}$args
}

# Nets whose drawn wires leave a pin unconnected, by the router's check of
# the metal alone. Dead ends, rings and joints are left to the rule check.
proc open_nets {} {
  tee -variable faults -quiet {check_wiring -verbose}
  set nets {}
  foreach line [split $faults "\n"] {
    if {[regexp {^Open (\S+) } $line -> net]} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}
