# =============================================================================
# break_routing.tcl : routed database copy with known wiring faults
# =============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]

# First routed signal net of three pins or more loses its wires
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 3
      && [$net getWire] ne "NULL"} {
    puts "unrouted [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}

# A buffer moves four sites off its wires, which leaves opens and rule faults
set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] {BUFx2_ASAP7_75t_R *}]
set inst [lindex $buffers [expr {[llength $buffers] / 2}] 1]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 4 * round($site_width * [$block getDbUnitsPerMicron])}] $y
puts "moved [$inst getName]"

write_db $::env(BREAK_OUTPUT)
