# =============================================================================
# read_back_views.tcl : hand-off views read back into the timer
# =============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(VIEW_THREADS)

set step     $::env(READBACK_STEP)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set netlist  $view_dir/$design_name.v

foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Named ports of each interface
set port_list {
  ingress  ing_valid           input
  ingress  ing_data[0]         input
  ingress  ing_data[79]        input
  ingress  ing_ready           output
  north    port2_work_ready    input
  north    port2_cmd_data[0]   input
  north    port2_work_valid    output
  north    port2_work_data[71] output
  south    port13_cmd_valid    input
  south    port13_cmd_data[47] input
  south    port13_cmd_ready    output
  south    port13_work_data[0] output
  apb      apb_psel            input
  apb      apb_paddr[2]        input
  apb      apb_pwdata[31]      input
  apb      apb_prdata[0]       output
  apb      apb_pready          output
  tap      tms                 input
  tap      tdi                 input
  tap      tdo                 output
  tap      tdo_en              output
}

proc worst_slack {port direction check} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $check -group_path_count 1]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return none
  }
  return [format %.1f $worst]
}

proc write_port_slacks {file_name} {
  set figures [open $file_name w]
  foreach {interface port direction} $::port_list {
    puts $figures [format "%-8s %-20s %-6s %s %s" $interface $port $direction \
      [worst_slack $port $direction max] [worst_slack $port $direction min]]
  }
  close $figures
}

# -----------------------------------------------------------------------------
# Constraints of one mode on the hand-off netlist
# -----------------------------------------------------------------------------
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_verilog $netlist
  link_design $design_name
  read_sdc $::env(READBACK_SDC)
  read_spef $view_dir/${design_name}_$corner.spef

  set figures [open $work_dir/sdc_${mode}_read.txt w]
  foreach check {max min} {
    puts $figures [format "%s %.1f %.1f" $check [sta::time_sta_ui [sta::worst_slack_cmd $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
  }
  close $figures
}

# -----------------------------------------------------------------------------
# Port slacks of the flat block
# -----------------------------------------------------------------------------
# The model has no registers to take a mean clock arrival from, so both sides
# count the port budgets from the clock pins and leave the driving cell out.
if {$step eq "flat"} {
  read_verilog $netlist
  link_design $design_name
  set ::clock_tree_built 0
  set ::timing_view 1
  read_sdc sdc/${design_name}_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/${design_name}_$corner.spef
  write_port_slacks $work_dir/ports_flat_$corner.txt
}

# -----------------------------------------------------------------------------
# Port slacks of the timing model
# -----------------------------------------------------------------------------
# The block stands alone in a wrapper whose ports carry the block's names.
if {$step eq "model"} {
  read_lef $view_dir/$design_name.lef
  read_liberty $view_dir/${design_name}_$corner.lib

  set source [open $netlist]
  set text [read $source]
  close $source
  regexp {module\s+\S+\s*\(([^;]*)\);} $text -> ports
  set wrapper_file $work_dir/${design_name}_wrapper.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module ${design_name}_wrapper ($ports);"
  foreach line [split $text \n] {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      puts $wrapper $line
    }
  }
  set connections {}
  foreach port [split [string map {" " "" "\n" ""} $ports] ,] {
    lappend connections "    .$port\($port\)"
  }
  puts $wrapper "  $design_name block (\n[join $connections ",\n"]\n  );"
  puts $wrapper "endmodule"
  close $wrapper

  read_verilog $wrapper_file
  link_design ${design_name}_wrapper
  set ::clock_tree_built 0
  set ::timing_view 1
  read_sdc sdc/${design_name}_func.sdc

  # The model holds the clock insertion delay as clock-tree arcs, which the
  # timer adds only to a propagated clock.
  set_propagated_clock [all_clocks]
  write_port_slacks $work_dir/ports_model_$corner.txt
}
