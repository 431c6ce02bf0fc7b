# =============================================================================
# place.tcl : timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max > $report_dir/place.rpt
report_tns >> $report_dir/place.rpt

save_stage
