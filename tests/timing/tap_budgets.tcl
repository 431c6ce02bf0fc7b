# =============================================================================
# tap_budgets.tcl : TAP port budgets of one mode, synthesized netlist
# =============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set mode $::env(TIMING_MODE)

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $design_name
read_sdc sdc/${design_name}_$mode.sdc

set failures 0

proc expect {what condition figures} {
  global failures mode
  if {$condition} {
    puts "pass  $mode $what: $figures"
  } else {
    puts "FAIL  $mode $what: $figures"
    incr failures
  }
}

proc first_arrival {port check} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $check] 0]
  if {$path eq {}} {
    return {}
  }
  return [get_property [lindex [get_property $path points] 0] arrival]
}

proc port_required {port check} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $check] 0]
  if {$path eq {}} {
    return {}
  }
  return [get_property $path required]
}

# -----------------------------------------------------------------------------
# Inputs from the falling edge
# -----------------------------------------------------------------------------
# The arrival at the pin holds the driving cell's delay as well, which is far
# below a tenth of the half period.
set half [expr {[get_property [get_clocks tck] period] / 2.0}]

foreach port {tms tdi} {
  foreach {check budget} {max 8000 min 0} {
    set arrival [first_arrival $port $check]
    set low     [expr {$half + $budget}]
    set high    [expr {$low + $half / 10}]
    expect "$port $check input" [expr {$arrival ne {} && $arrival >= $low && $arrival < $high}] \
      "arrival $arrival, wanted $low to $high"
  }
}

# -----------------------------------------------------------------------------
# Output enable timed as the data
# -----------------------------------------------------------------------------
foreach check {max min} {
  set data   [port_required tdo $check]
  set enable [port_required tdo_en $check]
  expect "tdo_en $check output" [expr {$enable ne {} && $data ne {} && $enable == $data}] \
    "required $enable, tdo $data"
}

if {$failures > 0} {
  puts "TAP budgets: $failures failed in mode $mode"
  exit 1
}
puts "TAP budgets: mode $mode passed"
