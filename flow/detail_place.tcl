# =============================================================================
# detail_place.tcl : electrical repair, legal placement, first timing
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Legal placement and setup repair
# -----------------------------------------------------------------------------
detailed_placement

# The paths as synthesis built them are kept in a report before the setup
# repair, since the repair hides logic depth that the RTL must shorten.
estimate_parasitics -placement
set before_report $report_dir/detail_place_before_repair.rpt
report_worst_slack -max -digits 1 > $before_report
report_tns -digits 1 >> $before_report
report_checks -path_delay max -slack_max 0 -group_path_count 30 -format end >> $before_report
report_checks -path_delay max -slack_max 0 -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $before_report

# The setup repair can take out a buffer that the placer put at a port, and
# buffer_ports skipped that port, so inputs left bare get their buffer here.
if {$place_repair_timing} {
  repair_timing -setup -setup_margin $place_setup_margin
  buffer_ports -inputs
  detailed_placement
}
improve_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $report_dir/detail_place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -slack_max 0 -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing_report
report_design_area > $report_dir/detail_place_area.rpt
report_cell_usage >> $report_dir/detail_place_area.rpt

# Threshold-voltage shares, against the limit on SLVT
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
      && ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    dict incr counts $flavour
    incr total
  }
}
set shares [open $report_dir/detail_place_vt.rpt w]
dict for {flavour count} $counts {
  puts $shares [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $shares

save_stage
