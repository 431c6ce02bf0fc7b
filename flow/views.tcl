# =============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# -----------------------------------------------------------------------------
# Constraints of the mode
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
set ::timing_view 1
read_sdc sdc/${design_name}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
if {$corner eq "ss"} {
  write_sdc -digits 1 $view_dir/${design_name}_$mode.sdc
}
if {$mode eq "func"} {
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib
}
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
}
