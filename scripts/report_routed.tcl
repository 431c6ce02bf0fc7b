# =============================================================================
# report_routed.tcl : wiring and timing of a routed database
# =============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(ROUTED_THREADS)

set step     $::env(ROUTED_STEP)
set corner   $::env(ROUTED_CORNER)
set database $::env(ROUTED_DATABASE)
set output   $::env(ROUTED_OUTPUT)
file mkdir [file dirname $output]
file delete $output

# Each session loads one corner alone. With both loaded, a clock's latency up
# to a divider or a gate mixes them, and the fast corner reads slow delays.
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $database

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------
# A signal net of two or more pins with no wire in the database is unrouted.
# Opens in drawn wires come from the router's connectivity check, and the
# router's rule check reads the whole saved layout again.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr ::signal_count
    if {[$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

if {$step eq "wiring"} {
  source $::env(PNR_HOOKS)
  set signal_count 0
  set unrouted [unrouted_nets]
  set opens    [open_nets]
  drt::check_drc -output_file $::env(ROUTED_DRC)

  set handle [open $output w]
  puts $handle "database $database"
  puts $handle "signal nets $signal_count"
  puts $handle "unrouted nets [llength $unrouted]"
  puts $handle "open nets [llength $opens]"
  foreach name [lrange $unrouted 0 19] {
    puts $handle "unrouted $name"
  }
  foreach name [lrange $opens 0 19] {
    puts $handle "open $name"
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Timing of one mode
# -----------------------------------------------------------------------------
if {$step eq "timing"} {
  set mode $::env(ROUTED_MODE)
  set ::clock_tree_built 1

  # The port budgets take their reference register at the mean clock arrival
  # when the SDC is read, so the parasitics are read first. Read after it, the
  # reference came 6 ps early and port setup read 6 ps high. The second read
  # annotates the SDC's output loads.
  read_spef $::env(ROUTED_SPEF)
  read_sdc sdc/${design_name}_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(ROUTED_SPEF)

  set handle [open $output w]
  puts $handle "timing $::env(ROUTED_STAGE) $mode $corner"
  foreach check {max min} {
    puts $handle [format "worst slack %s %.1f" $check [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
    puts $handle [format "tns %s %.1f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one file serves both corners.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $output
}
