# =============================================================================
# views.tcl : hand-off views of the final layout
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(VIEW_THREADS)

set step     $::env(VIEW_STEP)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $view_dir $work_dir

foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Parasitics, timing model and abstract of one corner
# -----------------------------------------------------------------------------
# The timing model takes constraints without a driving cell, or the driver's
# delay would stand in every arc at both corners.
if {$step eq "model"} {
  set ::timing_view 1
  read_sdc sdc/${design_name}_func.sdc
  set_propagated_clock [all_clocks]

  # The kit has one set of extraction rules, so both corners get the same.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $view_dir/${design_name}_$corner.spef
  read_spef $view_dir/${design_name}_$corner.spef

  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  }
}

# -----------------------------------------------------------------------------
# Constraints of one mode, with its figures for the read-back
# -----------------------------------------------------------------------------
# The reference register is taken at the mean clock arrival when the SDC is
# read, so the parasitics come first. The second read annotates the loads.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_spef $view_dir/${design_name}_$corner.spef
  read_sdc sdc/${design_name}_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/${design_name}_$corner.spef

  write_sdc -digits 1 $view_dir/${design_name}_$mode.sdc

  set figures [open $work_dir/sdc_${mode}_written.txt w]
  foreach check {max min} {
    puts $figures [format "%s %.1f %.1f" $check [sta::time_sta_ui [sta::worst_slack_cmd $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
  }
  close $figures
}
