# =============================================================================
# write_netlist.tcl : Verilog netlists of a saved layout
# =============================================================================

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $::env(NETLIST_DATABASE)

set block [ord::get_db_block]

# Taps and fill
set physical_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && [lsearch -exact $physical_masters $master] < 0} {
    lappend physical_masters $master
  }
}

file mkdir [file dirname $::env(NETLIST_OUTPUT)] [file dirname $::env(NETLIST_FUNCTIONAL)]
write_verilog -remove_cells $physical_masters $::env(NETLIST_OUTPUT)

# Functional copy
# The scan outputs are left out, since the RTL ties them low and only the
# stitched chains drive them.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_masters $::env(NETLIST_FUNCTIONAL)
