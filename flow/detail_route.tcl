# =============================================================================
# detail_route.tcl : detailed routing and antenna repair
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Corners and design
# -----------------------------------------------------------------------------
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(STAGE_INPUT)

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set stage_output $::env(STAGE_OUTPUT)
set report_dir   $::env(REPORT_DIR)

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $report_dir/detail_route_drc.rpt
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $drc_report \
  -verbose 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so the check is kept as
# a record and repair is called only where it finds something.
set antenna_report $report_dir/detail_route_antenna.rpt
set antenna_count [check_antennas -report_file $antenna_report]
if {$antenna_count > 0} {
  repair_antennas
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose 1
  set antenna_count [check_antennas -report_file $antenna_report]
}

write_db  $stage_output.odb
write_def $stage_output.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set summary [open $report_dir/detail_route_summary.rpt w]
puts $summary "antenna violations $antenna_count"
close $summary
