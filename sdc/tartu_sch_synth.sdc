# =============================================================================
# tartu_sch_synth.sdc : synthesis constraints, resets timed for clock gating
# =============================================================================

source sdc/tartu_sch_flow.sdc

# -----------------------------------------------------------------------------
# Core reset and scan mode
# -----------------------------------------------------------------------------
# Synthesis gates an enable only where every input of it is timed. The core
# reset enters the enable of each bank that is reset ahead of its enable, and
# it comes from rst_n through the scan bypass too, where the layout's
# constraints give rst_n a delay bound and scan_mode no delay. For synthesis
# alone both are timed from the core clock, so that these banks get gates.
# The layout and sign-off keep the bound of the common constraints.
unset_path_exceptions -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay 0 -clock clk [get_ports {rst_n scan_mode}]
