# =============================================================================
# settings.tcl : layout settings of tartu_sch, by stage
# =============================================================================

set design_name            tartu_sch
set thread_count           8

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set core_aspect            1.3
set core_utilization       0.66
set repair_growth          0.12
set core_margin            1.08
set frozen_core            {282.204 217.080}
set site_name              asap7sc7p5t
set row_height             0.270
set site_width             0.054
set band_width             8.0
set pin_channel            7.0
set macro_gap              2.16
set macro_gap_max          8.0
set macro_pin_layer        M4
set macro_halo             1.0

set descriptor_master      fakeram_256x64
set group_table_match      u_repl.*
set link_master            fakeram7_2048x39
set head_tail_master       fakeram7_256x34
set atomic_match           u_switch.*
set descriptor_rows        4

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_layer_west         M4
set pin_layer_ns           M5
set pin_pitch_tracks       5
set pin_track_offset       0.012
set north_ports            {0 1 2 3 4 5 6 7}
set south_ports            {8 9 10 11 12 13 14 15}
set west_groups            {
  {scan_mode scan_en scan_in* scan_out*}
  {ing_valid ing_ready ing_data*}
  {clk rst_n}
  {apb_clk apb_rst_n apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_prdata* apb_pready apb_pslverr}
  {tck trst_n tms tdi tdo tdo_en}
}

# -----------------------------------------------------------------------------
# Taps and power grid
# -----------------------------------------------------------------------------
set tap_master             TAPCELL_ASAP7_75t_L
set tap_distance           25
set bump_pitch             50.0
set rail_width             0.018
set strap_m5_width         0.12
set strap_m5_pitch         5.4
set strap_m6_width         0.288
set strap_m6_pitch         5.4
set strap_m7_width         0.544
set strap_m7_pitch         10.8
set mesh_width             2.0
set mesh_pitch             6.4
set mesh_spacing           1.2
set mesh_offset            2.0

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set signal_layers          M2-M7
set clock_layers           M4-M7
set route_adjustment       0.25

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains            32
set scan_flop_map          {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded          {u_tap.* *reset_sync*}
set lockup_master          DLLx1_ASAP7_75t_R
set scan_en_port           scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density          0.70
set place_seed             1
set place_repair_timing    1
set place_setup_margin     0

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
set filler_masters         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Checks of the placed layout
# -----------------------------------------------------------------------------
# Utilization at placement lies between the synthesized area alone and the
# target, since the tree and hold repair are still to come.
set check_utilization_low  0.60
set check_macro_count      24
