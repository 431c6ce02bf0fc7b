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
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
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
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing_report
report_design_area > $report_dir/detail_place_area.rpt
report_cell_usage >> $report_dir/detail_place_area.rpt

save_stage
