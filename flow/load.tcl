# =============================================================================
# load.tcl : kit views, design and constraints for a stage
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set from_database [expr {[file extension $::env(STAGE_INPUT)] eq ".odb"}]
if {$from_database} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $design_name
}

set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$from_database} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
set stage_output $::env(STAGE_OUTPUT)
set report_dir   $::env(REPORT_DIR)
file mkdir [file dirname $stage_output] $report_dir

proc save_stage {} {
  write_db  $::stage_output.odb
  write_def $::stage_output.def
}
