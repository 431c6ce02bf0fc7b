# =============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan flip-flops and their clocks
# -----------------------------------------------------------------------------
set domain_order {}
foreach clock [get_clocks *] {
  set clock_name [get_full_name $clock]
  lappend domain_order $clock_name
  foreach cell [all_registers -clock $clock -cells] {
    set domain([[sta::sta_to_db_inst $cell] getName]) $clock_name
  }
}

# Flops behind one clock gate share its output net, and each other flop
# stands alone.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return [$net getName]
    }
  }
  return [$inst getName]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![info exists domain($name)]} {
    error "scan flip-flop $name has no clock"
  }
  set box [$inst getBBox]
  lappend flops [list $name [expr {([$box xMin] + [$box xMax]) / 2}] \
                   [expr {([$box yMin] + [$box yMax]) / 2}] $domain($name) [clock_group $inst]]
}

# A synchronizer's first stage samples another clock, and no chain may end on
# it, since the crossing check then sees a scan path into it. The driver is
# traced back through buffers and inverters, which synthesis puts behind QN.
# A flop behind a clock gate loads only under its enable, as the held words
# of a qualified crossing do, so it is never a first stage.
proc first_stage {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set source [$driver getName]
    if {[info exists ::domain($source)]} {
      return [expr {$::domain($source) ne $::domain($name)}]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Along a half band the flops behind one gate follow one another, placed at
# the mean x of the group, so that most shift paths join two flops on one
# gated net. A shift path from a free flop into a gated one meets the gate's
# delay as skew, and hold repair paid for it with a buffer chain on nearly
# every such hop. The sorts are stable, so each group keeps its order by x.
proc group_order {flops direction} {
  foreach flop $flops {
    dict lappend members [lindex $flop 4] [lindex $flop 1]
  }
  set keyed {}
  foreach flop $flops {
    set xs [dict get $members [lindex $flop 4]]
    lappend keyed [list {*}$flop [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]]
  }
  set keyed [lsort -integer $direction -index 1 $keyed]
  set keyed [lsort -index 4 $keyed]
  set keyed [lsort -real $direction -index 5 $keyed]
  return [lmap flop $keyed {lrange $flop 0 4}]
}

# Flops are cut into equal bands by height, one band a chain. Each chain runs
# east along the lower half of its band and back west along the upper half, so
# that both ends lie near the scan pins on the west edge. Clock domains follow
# one another in each chain, so a chain changes clock at most once per domain.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end  [expr {($chain + 1) * $total / $scan_chains}]
  set band [lsort -integer -index 2 [lrange $flops $start [expr {$end - 1}]]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [group_order [lrange $band 0 [expr {$half - 1}]] -increasing] \
    [group_order [lrange $band $half end] -decreasing]]
  # Within a chain each clock's flops form one run. The last flop of a run
  # feeds a lockup latch or scan_out, whose inputs no case analysis blocks,
  # so no run may end on a synchronizer's first stage: the last flop that is
  # not one moves to the end of its run.
  set grouped {}
  foreach clock_name $domain_order {
    set run {}
    foreach flop $order {
      if {[lindex $flop 3] eq $clock_name} {
        lappend run $flop
      }
    }
    if {[llength $run] == 0} {
      continue
    }
    set last [expr {[llength $run] - 1}]
    set tail $last
    while {$tail >= 0 && [first_stage [lindex $run $tail 0]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "chain $chain: every $clock_name flop is a synchronizer first stage"
    }
    if {$tail != $last} {
      set run [concat [lreplace $run $tail $tail] [list [lindex $run $tail]]]
    }
    set grouped [concat $grouped $run]
  }
  lappend chains $grouped
  set start $end
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
set lockup_cell [$db findMaster $lockup_master]
set description [open [file dirname $stage_output]/scan_chains.txt w]
puts $description "# Scan chains of $design_name, from scan_in to scan_out. Every SDFH stage"
puts $description "# inverts (QN only), and a lockup latch does not."
puts $description [format "%-6s %-8s %-8s %s" chain position clock instance]
set lockups 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in_term  [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out_term [$block findBTerm "$scan_out_port\[$chain\]"]
  set net [$scan_in_term getNet]
  set previous {}
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop name x y clock_name
    set inst [$block findInst $name]
    if {$previous ne {} && [lindex $previous 3] ne $clock_name} {
      # Lockup latch, open while the launching clock is low. Timing repair
      # must not resize it, so it is marked dont_touch.
      set launch [$block findInst [lindex $previous 0]]
      set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [lindex $previous 1] [lindex $previous 2]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      puts $description [format "%-6d %-8s %-8s %s" $chain lockup [lindex $previous 3] [$latch getName]]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    incr position
    puts $description [format "%-6d %-8d %-8s %s" $chain $position $clock_name $name]
    set previous $flop
  }

  # The scan output leaves its tie cell for the last flop's output net
  set tie_net [$scan_out_term getNet]
  $scan_out_term disconnect
  $scan_out_term connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}
close $description

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $report_dir/scan_stitch.rpt w]
puts $report "scan flip-flops  $total"
puts $report "chains           $scan_chains"
puts $report "lockup latches   $lockups"
set first_stages {}
foreach flop $flops {
  if {[first_stage [lindex $flop 0]]} {
    lappend first_stages [lindex $flop 0]
  }
}
puts $report "first stages     [llength $first_stages] (kept off the ends of clock runs)"
foreach name $first_stages {
  puts $report "  $name"
}
foreach chain $chains {
  set counts {}
  foreach flop $chain {
    dict incr counts [lindex $flop 3]
  }
  puts $report "  [llength $chain] $counts"
}
close $report
puts "stitched $total scan flip-flops into $scan_chains chains with $lockups lockup latches"

save_stage
