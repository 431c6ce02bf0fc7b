# =============================================================================
# pdn.tcl : power grid of tartu_sch, rails to the M9 mesh
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M8 and M9 carry nothing but the grid. Their straps, 2 um wide (the M8
# maximum), alternate VDD and VSS every 3.2 um, so that each net covers 31% of
# both layers, and a strap of each net passes within 3.2 um of every bump site
# of the 50 um checkerboard in both directions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 \
  -pitch $strap_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 \
  -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing 0.128 \
  -pitch $strap_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 spacing rule and the M8 to M9 wire check, so
# these two joins get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
# Macro supplies are M4 bars across the whole macro, reached by the M5 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
