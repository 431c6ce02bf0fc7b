# =============================================================================
# cts.tcl : scan enable tree, clock trees, repair at both corners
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
set sdc_file $::env(SDC_FILE)
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PNR_HOOKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's figure of about 51 ohm/um for every clock wire.
set_wire_rc -clock -layer M5

set stage_output $::env(STAGE_OUTPUT)
set report_dir   $::env(REPORT_DIR)
set block        [ord::get_db_block]
set db           [ord::get_db]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# Repair at placement strings the scan enable of every scan flip-flop into a
# network of buffers and inverter pairs up to 30 levels deep. The network is
# taken out, each pin is checked to see the port's polarity, and a tree of
# three levels over a grid of bins is built behind the port buffer.
set enable_net [[$block findBTerm $scan_en_port] getNet]
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

set network {}
set sinks {}
set frontier [list $enable_net 0]
while {[llength $frontier]} {
  set next {}
  foreach {net inverted} $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master kind]} {
        lappend network $inst
        lappend next [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind ne "BUF")}]
      } elseif {$inverted} {
        error "[$inst getName] ($master) sees scan enable inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set frontier $next
}

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $network {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "scan enable network removed: [llength $network] cells"

# Bins of the core: leaf bins hold about 40 pins, branch bins about 25 leaves.
# A root that drove every branch across the core gave 420 ps of slew at the
# far ones, so trunks of four to six branches come between.
set core        [$block getCoreArea]
set scale       [$block getDefUnits]
set leaf_bin    [expr {int(10.0 * $scale)}]
set branch_bin  [expr {int(56.0 * $scale)}]
set trunk_bin   [expr {int(112.0 * $scale)}]
set leaf_cell   BUFx4_ASAP7_75t_R
set branch_cell BUFx8_ASAP7_75t_R
set root_cell   BUFx16f_ASAP7_75t_R

proc group_by_bin {iterms size} {
  set bins [dict create]
  foreach iterm $iterms {
    lassign [location $iterm] x y
    dict lappend bins "[expr {$x / $size}],[expr {$y / $size}]" $iterm
  }
  return $bins
}

proc split_net {iterms size cell level} {
  set made {}
  set index 0
  dict for {bin members} [group_by_bin $iterms $size] {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set pins [lmap iterm $members {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set name scan_en_${level}_$index
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -location [list [expr {double($sum_x) / $count / $::scale}] [expr {double($sum_y) / $count / $::scale}]] \
      -buffer_name $name -net_name $name]
    lappend made [[sta::sta_to_db_inst $buffer] findITerm A]
    incr index
  }
  return $made
}

set leaves [split_net $sinks $leaf_bin $leaf_cell leaf]
set branches [split_net $leaves $branch_bin $branch_cell branch]
set trunks [split_net $branches $trunk_bin $root_cell trunk]
split_net $trunks [expr {[$core dx] + [$core dy]}] $root_cell root
puts "scan enable tree: [llength $sinks] pins, [llength $leaves] leaves, [llength $branches] branches, [llength $trunks] trunks"
detailed_placement

# -----------------------------------------------------------------------------
# Macro clock gates off the tree
# -----------------------------------------------------------------------------
# The tree builder puts the macros on a tree of their own, clocked well ahead
# of the registers, and hold repair then pays for the gap. Each macro is
# clocked through its own gate, whose clock pin is taken off here and put
# back on the register tree below.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[driver_of [[$inst findITerm clk] getNet]] getInst]
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    error "[$inst getName]: clock pin is not driven by a clock gate"
  }
  set pin [$gate findITerm CLK]
  lappend sram_gates $inst $pin [[$pin getNet] getName]
  $pin disconnect
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The kit's clock pins allow 60 ps at typical. The tree aims at 50 ps at the
# slow corner, so that routed wires keep under 60 there too.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew    50
set clock_max_skew    30

estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew \
  -max_skew $clock_max_skew

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# Each pin gets a buffer of its own, driven from the input net of the nearest
# leaf buffer that clocks flip-flops, so that the macro is clocked with the
# registers beside it. On
# the input net alone the long branch wire gave the macro pins 120 ps of slew.
proc tree_root {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      lappend leaves [list $parent [tree_root $parent] {*}[location $driver]]
      break
    }
  }
}

# The gate takes the place of a buffer at the macro's clock pin, at the size
# of the buffer that the pin needed before the macros were gated.
set sram_gate_cell [$db findMaster ICGx4_ASAP7_75t_L]
foreach {macro pin root} $sram_gates {
  lassign [location [$macro findITerm clk]] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set gate [$pin getInst]
  $gate swapMaster $sram_gate_cell
  $gate setLocation $x $y
  $pin connect $best
  puts [format "%s on %s, %.1f um" [$gate getName] [$best getName] [expr {$best_distance / $scale}]]
}
detailed_placement

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------
# The constraints are read again so that the port delays take their
# reference pins from the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_report $report_dir/cts_tree.rpt
file delete $tree_report
report_corners "tree, before repair" $tree_report
report_clock_skew -setup -digits 1 >> $tree_report
report_clock_skew -hold -digits 1 >> $tree_report
report_clock_latency -digits 1 >> $tree_report

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
set hold_margin 15

# Slew first, since the setup repair changes only the cells of failing paths
# and would leave the scan-enable leaves over the limit.
repair_design
repair_setup_on_tree
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $report_dir/cts_timing.rpt
file delete $timing_report
report_corners "tree, after repair" $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_clock_latency -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 40 -format end >> $timing_report
report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $timing_report
report_design_area > $report_dir/cts_area.rpt
report_cell_usage >> $report_dir/cts_area.rpt

write_db  $stage_output.odb
write_def $stage_output.def
