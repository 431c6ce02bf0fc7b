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
