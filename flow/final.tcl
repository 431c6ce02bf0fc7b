# =============================================================================
# final.tcl : fillers, final database, netlist, parasitics and timing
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

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set stage_output $::env(STAGE_OUTPUT)
set report_dir   $::env(REPORT_DIR)

# -----------------------------------------------------------------------------
# Fillers
# -----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires beside them.
filler_placement $filler_masters
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $stage_output.odb
write_def     $stage_output.def
write_verilog $stage_output.v

# The constraints are read again on the parasitics, so that the port budgets
# take the reference register that the mean arrival with wires gives.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_output.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_output.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $stage_output.spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc report_corners {title file} {
  set summary [open $file a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    }
    puts $summary [format "%-22s %-3s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" \
      $title $corner {*}$figures]
  }
  close $summary
}

set timing_report $report_dir/final_timing.rpt
file delete $timing_report
report_corners "extracted" $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 40 -format end >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $timing_report
report_design_area > $report_dir/final_area.rpt
report_cell_usage >> $report_dir/final_area.rpt
