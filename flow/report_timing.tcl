# =============================================================================
# report_timing.tcl : timing of a saved stage in one mode
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 40 -format end >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 8 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -slack_max 0 -group_path_count 3 -digits 1 >> $report

# -----------------------------------------------------------------------------
# Routability estimate
# -----------------------------------------------------------------------------
# A global route of the placed cells, before the clock tree, counts the
# gcell edges over the capacity left after the adjustment.
set congestion_file $report_dir/place_congestion.rpt
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $congestion_file

set edges    0
set overflow 0
set handle [open $congestion_file]
while {[gets $handle line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
    incr edges
    incr overflow [expr {$usage - $capacity}]
  }
}
close $handle
set summary [open $report a]
puts $summary "global route overflow $overflow tracks on $edges gcell edges"
close $summary
