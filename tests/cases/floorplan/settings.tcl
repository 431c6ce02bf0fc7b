# =============================================================================
# settings.tcl : small floorplan for the floorplan check's own cases
# =============================================================================

set core_aspect            1.3
set core_utilization       0.35
set row_height             10.0
set band_width             8.0
set north_ports            {0 1}
set south_ports            {2 3}
set west_groups {
  {scan_in* scan_out*}
  {clk}
}
set signal_layers          M2-M7
set scan_chains            2
set lockup_master          DLLx1_ASAP7_75t_R
set scan_in_port           scan_in
set scan_out_port          scan_out
set check_utilization_low  0.25
set check_macro_count      2
