# =============================================================================
# global_route.tcl : global route, repair on routed wires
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
source $::env(PNR_HOOKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

set stage_output $::env(STAGE_OUTPUT)
set report_dir   $::env(REPORT_DIR)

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

proc count_overflow {congestion_file summary_file} {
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
  set summary [open $summary_file a]
  puts $summary "global route overflow $overflow tracks on $edges gcell edges"
  close $summary
}

set timing_report $report_dir/global_route_timing.rpt
file delete $timing_report

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set congestion_file $report_dir/global_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file
count_overflow $congestion_file $timing_report

estimate_parasitics -global_routing
report_corners "routed, before repair" $timing_report

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------
set hold_margin 10

repair_design
repair_setup_on_tree -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_route -allow_congestion -congestion_report_file $congestion_file
count_overflow $congestion_file $timing_report

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corners "routed, after repair" $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_clock_latency -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# Slew at register and macro clock pins, against the kit's 60 ps
set worst_slew 0
set worst_pin  ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
set summary [open $timing_report a]
puts $summary [format "worst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]
close $summary

report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 40 -format end >> $timing_report
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $timing_report
report_design_area > $report_dir/global_route_area.rpt
report_cell_usage >> $report_dir/global_route_area.rpt

write_guides $stage_output.guide
write_db  $stage_output.odb
write_def $stage_output.def
