# =============================================================================
# tartu_sch_capture.sdc : at-speed scan capture
# =============================================================================

# -----------------------------------------------------------------------------
# Periods and setup uncertainty (ps)
# -----------------------------------------------------------------------------
set clk_period   952
set clk_setup    28.6
set apb_period   10000
set apb_setup    300
set tck_period   20000
set tck_setup    600
set scan_budget  380

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Capture: scan muxes on the functional data, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source sdc/tartu_sch_common.sdc

# -----------------------------------------------------------------------------
# APB and core crossing
# -----------------------------------------------------------------------------
# APB requests and write data cross into the core under a request and
# acknowledge handshake with two-stage synchronizers. The held data must settle
# within one core period, before the synchronized request is used.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Acknowledge and read data, core to APB, bounded as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
