# =============================================================================
# floorplan.tcl : outline, macros, pins and taps of tartu_sch
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

# -----------------------------------------------------------------------------
# Outline from the synthesized area
# -----------------------------------------------------------------------------
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> kind flavour]} {
    set twin [[ord::get_db] findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Utilization counts the grown cell area with the macros: the scan flops' own
# growth is known here, and the clock tree and repair add about a tenth more.
set grown_area  [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set core_area   [expr {($grown_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width  [snap [expr {$core_height * $core_aspect}] $site_width]

# The outline is fixed at RTL freeze, and the estimate is only reported
if {[llength $frozen_core]} {
  puts [format "estimated core %10.3f x %.3f um" $core_width $core_height]
  lassign $frozen_core core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "cell area      %10.1f um2" $cell_area]
puts [format "scan growth    %10.1f um2" $scan_area]
puts [format "grown area     %10.1f um2" $grown_area]
puts [format "macro area     %10.1f um2" $macro_area]
puts [format "core           %10.3f x %.3f um" $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set macro_pin_pitch [expr {[[[ord::get_db_tech] findLayer $macro_pin_layer] getPitch] / double($dbu)}]

set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------
set descriptor_banks {}
set group_table      {}
set link_macros      {}
set head_tail        {}
set atomic_queue     {}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $descriptor_master && [string match $group_table_match $name]} {
    lappend group_table $name
  } elseif {$master eq $descriptor_master} {
    lappend descriptor_banks $name
  } elseif {$master eq $link_master} {
    lappend link_macros $name
  } elseif {$master eq $head_tail_master && [string match $atomic_match $name]} {
    lappend atomic_queue $name
  } elseif {$master eq $head_tail_master} {
    lappend head_tail $name
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
foreach {list count} {descriptor_banks 16 group_table 1 link_macros 2 head_tail 4 atomic_queue 1} {
  set $list [lsort -dictionary [set $list]]
  if {[llength [set $list]] != $count} {
    error "found [llength [set $list]] macros for $list, expected $count"
  }
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# A column of macros stands between the port bands, its pins facing west (R0).
# The core height less both bands must hold the column with its gaps.
proc place_column {names x {centre {}}} {
  global core_bottom core_top band_width macro_gap macro_gap_max core_margin macro_pin_pitch
  set macro_height 0.0
  foreach name $names {
    set macro_height [expr {$macro_height + [lindex [macro_size $name] 1]}]
  }
  set free_height [expr {$core_top - $core_bottom - 2 * $band_width}]
  set gap $macro_gap
  if {[llength $names] > 1} {
    set spare [expr {($free_height - $macro_height) / ([llength $names] - 1) - 2 * $macro_pin_pitch}]
    set gap [expr {max($macro_gap, min($macro_gap_max, $spare))}]
  }
  set column_height [expr {$macro_height + $gap * ([llength $names] - 1)}]
  if {$column_height > $free_height} {
    error [format "macro column of %.2f um does not fit the %.2f um between the port bands" \
             $column_height $free_height]
  }
  if {$centre eq {}} {
    set centre [expr {($core_bottom + $core_top) / 2.0}]
  }
  set y [expr {$centre - $column_height / 2.0}]
  set y [expr {max($core_bottom + $band_width, min($core_top - $band_width - $column_height, $y))}]

  # Each macro's origin lies on the pin layer's track grid, so that every
  # pin sits on a track and the router can reach it.
  foreach name $names {
    set y [expr {ceil($y / $macro_pin_pitch - 1e-6) * $macro_pin_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set y [expr {$y + [lindex [macro_size $name] 1] + $gap}]
  }
}

# Descriptor array, flush with the east edge
set x $core_right
set bank_width [lindex [macro_size [lindex $descriptor_banks 0]] 0]
for {set column 0} {$column * $descriptor_rows < 16} {incr column} {
  set x [expr {$core_margin + [snap [expr {$x - $bank_width - $core_margin}] $site_width]}]
  place_column [lrange $descriptor_banks [expr {$column * $descriptor_rows}] \
                  [expr {($column + 1) * $descriptor_rows - 1}]] $x
  set x [expr {$x - $pin_channel}]
}

# Link macros, upright east of the centre
foreach name $link_macros {
  set width [lindex [macro_size $name] 0]
  set x [expr {$core_margin + [snap [expr {$x - $width - $core_margin}] $site_width]}]
  place_column [list $name] $x
  set x [expr {$x - $pin_channel}]
}

# Head/tail column and the atomic-queue macro beside it
foreach column [list $head_tail $atomic_queue] {
  set width [lindex [macro_size [lindex $column 0]] 0]
  set x [expr {$core_margin + [snap [expr {$x - $width - $core_margin}] $site_width]}]
  place_column $column $x
  set x [expr {$x - $pin_channel}]
}
set east_array_left $x

# -----------------------------------------------------------------------------
# Pins by query
# -----------------------------------------------------------------------------
# Pins are spread on the tracks of their layer, in the order given.
proc place_edge_pins {ports edge from to layer} {
  global die_width die_height pin_pitch_tracks pin_track_offset
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch  [expr {[$tech_layer getPitch] / 1000.0}]
  set count  [llength $ports]
  set step   [expr {max(2, min($pin_pitch_tracks, int(($to - $from) / $count / $pitch))) * $pitch}]
  set start  [expr {($from + $to - ($count - 1) * $step) / 2.0}]
  set start  [expr {floor($start / $pitch) * $pitch + $pin_track_offset}]
  set position $start
  foreach port $ports {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Ports 0 to 7 west to east along the north edge, 8 to 15 along the south
foreach {edge numbers} [list north $north_ports south $south_ports] {
  set slice [expr {$core_width / [llength $numbers]}]
  set from $core_left
  foreach number $numbers {
    set ports [port_names [list port${number}_work_valid port${number}_work_ready \
                             port${number}_work_data* port${number}_cmd_valid \
                             port${number}_cmd_ready port${number}_cmd_data*]]
    place_edge_pins $ports $edge $from [expr {$from + $slice}] $pin_layer_ns
    set from [expr {$from + $slice}]
  }
}

# West edge groups, south to north, outside the port bands
set west_ports {}
foreach group $west_groups {
  lappend west_ports [port_names $group]
}
set west_count 0
foreach group $west_ports {
  incr west_count [llength $group]
}
set from  [expr {$core_bottom + $band_width}]
set span  [expr {$core_top - $core_bottom - 2 * $band_width}]
foreach group $west_ports {
  set length [expr {$span * [llength $group] / double($west_count)}]
  place_edge_pins $group west $from [expr {$from + $length}] $pin_layer_west
  if {[lsearch -glob $group ing_data*] >= 0} {
    set ingress_span [list $from [expr {$from + $length}]]
  }
  set from [expr {$from + $length}]
}

set unplaced 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

# -----------------------------------------------------------------------------
# Group table at the west, level with the ingress pins
# -----------------------------------------------------------------------------
set x [expr {$core_margin + [snap $pin_channel $site_width]}]
place_column $group_table $x [expr {([lindex $ingress_span 0] + [lindex $ingress_span 1]) / 2.0}]
set group_right [expr {$x + [lindex [macro_size $group_table] 0]}]

set logic_width [expr {$east_array_left - $group_right}]
puts [format "logic between the group table and the east array: %.2f um" $logic_width]
if {$logic_width < 4 * $pin_channel} {
  error "the east macro array leaves no room for the core logic"
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
