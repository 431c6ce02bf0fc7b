# =============================================================================
# scan_insert.tcl : swap flip-flops for scan flip-flops
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's scan replacement is broken on ASAP7, so each DFFHQN is rebuilt as
# the SDFH of its size and threshold voltage, keeping its name and nets.
set scan_en_net [[$block findBTerm $scan_en_port] getNet]

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped  0
set kept     0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> kind flavour]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  set scan_kind [dict get $scan_flop_map $kind]
  set scan_master [$db findMaster ${scan_kind}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
# Synthesis and the macro wrappers tie each gate's test enable low. It is
# joined to scan_en here, so that shift clocks every flip-flop, and a tie
# cell left with no load is removed.
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tied_net [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $scan_en_net
  incr gates
  if {$tied_net eq "NULL" || $tied_net eq ""} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$tied_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      set driver [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$tied_net getBTerms]] == 0} {
    if {$driver ne "" && [regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied_net
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] [$master getName]"
  }
}
set report [open $report_dir/scan_insert.rpt w]
puts $report "scan flip-flops    $swapped"
puts $report "excluded by name   $kept"
puts $report "clock gates        $gates"
puts $report "other sequential   [llength $plain]"
foreach line [lsort $plain] {
  puts $report "  $line"
}
close $report
puts "scan flip-flops $swapped, excluded $kept, clock gates $gates, other sequential cells [llength $plain]"

save_stage
