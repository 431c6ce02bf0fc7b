# =============================================================================
# tartu_sch_shift.sdc : scan shift at 100 MHz
# =============================================================================
# clk and apb_clk run at one period and in phase, so chains that pass between
# them through lockup latches are timed as synchronous paths.

# -----------------------------------------------------------------------------
# Periods and setup uncertainty (ps)
# -----------------------------------------------------------------------------
set clk_period   10000
set clk_setup    300
set apb_period   10000
set apb_setup    300
set tck_period   20000
set tck_setup    600
set scan_budget  4000

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift: chains selected, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source sdc/tartu_sch_common.sdc
