# =============================================================================
# eco.tcl : timing repair on the routed database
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
lassign [split $signal_layers -] bottom_layer top_layer

set stage_output $::env(STAGE_OUTPUT)
set report_dir   $::env(REPORT_DIR)
set rules_file   $::env(PLATFORM_DIR)/rcx_patterns.rules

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

proc worst {check} {
  set slack 1e9
  foreach corner {ss ff} {
    set slack [expr {min($slack, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]])}]
  }
  return $slack
}

set timing_report $report_dir/eco_timing.rpt
file delete $timing_report

# The router's report stands only where this run routed again.
set drc_report   $report_dir/eco_drc.rpt
set route_count  0
file delete $drc_report

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------
# The database is written before each extraction, which drops the router's
# patches.
write_db  $stage_output.odb
write_def $stage_output.def
extract_parasitics -ext_model_file $rules_file -for_timing

# The port budgets take their reference register at the mean clock arrival
# when the constraints are read, and only parasitics read from a SPEF count
# there. Read with none, the reference came 6 ps early at SS and 10 ps at FF,
# so port ends read setup high and hold low. The constraints are therefore
# read again on this extraction, and the loads annotated after them.
write_spef $stage_output.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_output.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $stage_output.spef
}
report_corners "routed" $timing_report
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 40 -format end >> $timing_report

# -----------------------------------------------------------------------------
# BIST mode
# -----------------------------------------------------------------------------
# The flow's constraints leave the BIST run flag free. Held active, as the BIST
# mode's constraints (sdc/tartu_sch_mbist.sdc) hold it, it changes the arrival
# windows in the error-event counters, and the layout's timer then finds inputs
# of their full adders switching together and adds 9 to 10 ps to each such arc
# (report_dcalc shows the term), which it does not add with the flag free. Run 23 missed setup at SS by 13.5 ps in that mode alone, from
# g_port[5].u_port.command_error to u_regs.error_events[18]. Each round
# therefore also times and repairs setup with the BIST mode's constants.
set bist_run_pin [get_pins -of_objects [get_cells {u_mbist.active$*}] -filter "direction == output"]
set bist_running [expr {[get_property $bist_run_pin lib_pin_name] eq "QN" ? 0 : 1}]

proc bist_mode {on} {
  if {$on} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis $::bist_running $::bist_run_pin
  } else {
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis $::bist_run_pin
  }
}

proc worst_bist_setup {} {
  bist_mode 1
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  bist_mode 0
  return $slack
}

proc report_bist {title file} {
  set summary [open $file a]
  puts $summary [format "%-22s %-3s setup WNS %7.1f (BIST mode)" $title ss [worst_bist_setup]]
  close $summary
}

report_bist "routed" $timing_report

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------
# Each round repairs on extracted wires, legalizes the changed cells, routes
# the touched nets again and extracts anew.
# Setup is repaired up to a margin of 13 ps. The release asks for +10 ps, and
# sign-off has read setup up to 2.2 ps below the flow's timer.
set eco_rounds      3
set eco_hold_margin 5
set eco_setup_margin 13

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set bist_setup [worst_bist_setup]
  if {[worst max] >= $eco_setup_margin && [worst min] >= 0 && $bist_setup >= $eco_setup_margin} {
    break
  }
  global_route -start_incremental
  if {[worst max] < $eco_setup_margin} {
    repair_setup_on_tree -setup_margin $eco_setup_margin
  }
  if {$bist_setup < $eco_setup_margin} {
    bist_mode 1
    repair_setup_on_tree -setup_margin $eco_setup_margin
    bist_mode 0
  }
  if {[worst min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose 1
  incr route_count
  write_db  $stage_output.odb
  write_def $stage_output.def
  extract_parasitics -ext_model_file $rules_file -for_timing
  report_corners "after round $round" $timing_report
  report_bist "after round $round" $timing_report
}

# -----------------------------------------------------------------------------
# Hold margin on the few weakest ends
# -----------------------------------------------------------------------------
# Sign-off reads a few ends at FF 2.6 to 4.4 ps below the flow's timer (run 25:
# hold +8.0 ps in sign-off where the flow read +10.4 ps): input ports whose
# capture registers sit on late leaves, and macro pins, whose clock
# reconvergence credit differs. Repairing every end to a larger margin (the
# run-25 trial at 16 ps) inserted 3,391 buffers and still left a command
# check register at +11.0 ps in the flow, because the
# repair delays a whole net, and the last gate on that end also feeds a
# setup-critical end. Here each end under the margin at FF gets one buffer
# before the earliest gate input on its worst hold path that has the setup
# slack to pay for it, so the delay goes on the short branch alone; an end
# with several short branches gets one per pass. Ends whose path has no such
# input (a scan input wired straight from the previous flip-flop) keep their
# slack. The margin of 16 ps in the flow keeps sign-off above the 11 ps of the
# run-18 sign-off with the largest difference seen (4.4 ps). The buffers are
# named as hold buffers, so the hold-buffer share counts them.
set pad_hold_margin  16.0
set pad_port_offset  6.0
set pad_setup_spare  45.0
set pad_buffer_cell  BUFx2_ASAP7_75t_R
set pad_passes       24

proc pin_slack {pin check} {
  # Worst slack through the pin over the corners, in ps
  return [get_property $pin slack_$check]
}

proc pad_candidate {path_end spare} {
  # Earliest gate input on the path, from its start, whose setup slack
  # exceeds the spare, and the end pin last. The clock network and the start
  # pin are not candidates, nor an input on a net that a port drives, so port
  # buffers stay first on their ports.
  set pins [lreverse [[$path_end path] pins]]
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    if {[pin_slack $pin max] >= $spare} {
      return $pin
    }
  }
  return ""
}

# Ends reached from an input port are padded to a larger margin. Their input
# delays count from a reference register that the constraints choose over the
# corners loaded, which need not be the one that sign-off chooses at FF alone.
# On the layout of commit af11208, with the constraints read ahead of the
# parasitics, the port ends read 5.4 ps lower at FF alone than here.
proc pad_hold_ends {margin port_offset spare cell passes file} {
  set report [open $file a]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -corner ff -slack_max [expr {$margin + $port_offset}] \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set done 0
    foreach path_end $ends {
      set wanted $margin
      foreach pin [lreverse [[$path_end path] pins]] {
        if {![sta::is_clock $pin]} {
          if {[$pin is_top_level_port]} {
            set wanted [expr {$margin + $port_offset}]
          }
          break
        }
      }
      if {[sta::time_sta_ui [$path_end slack]] >= $wanted} {
        continue
      }
      set end [get_full_name [[$path_end path] pin]]
      set pin [pad_candidate $path_end $spare]
      if {$pin eq ""} {
        puts $report [format "pass %d %-60s hold %6.2f ps: no input with %.0f ps of setup slack" \
          $pass $end [sta::time_sta_ui [$path_end slack]] $spare]
        continue
      }
      puts $report [format "pass %d %-60s hold %6.2f ps: buffer before %s (setup %.1f ps)" \
        $pass $end [sta::time_sta_ui [$path_end slack]] [get_full_name $pin] [pin_slack $pin max]]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold
      incr added
      incr done
    }
    if {!$done} break
  }
  puts $report "hold padding: $added buffers"
  close $report
  return $added
}

file delete $report_dir/eco_hold_pad.rpt
global_route -start_incremental
set padded [pad_hold_ends $pad_hold_margin $pad_port_offset $pad_setup_spare $pad_buffer_cell $pad_passes \
  $report_dir/eco_hold_pad.rpt]
detailed_placement
global_route -end_incremental
if {$padded > 0} {
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose 1
  incr route_count
  write_db  $stage_output.odb
  write_def $stage_output.def
  extract_parasitics -ext_model_file $rules_file -for_timing
  report_corners "after hold padding" $timing_report
  report_bist "after hold padding" $timing_report
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 40 -format end >> $timing_report
report_checks -path_delay min -corner ff -slack_max 0 -group_path_count 20 -format end >> $timing_report

set summary [open $report_dir/eco_summary.rpt w]
puts $summary "detailed routes $route_count"
close $summary
