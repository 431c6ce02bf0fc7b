# =============================================================================
# tartu_sch_flow.sdc : at-speed constraints for synthesis and layout
# =============================================================================
# scan_mode and scan_en are left free, so the layout times and repairs the
# functional, capture and shift paths in one pass. Sign-off holds them per mode.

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

source sdc/tartu_sch_common.sdc

# -----------------------------------------------------------------------------
# APB and core crossing
# -----------------------------------------------------------------------------
# APB requests and write data cross into the core under a request and
# acknowledge handshake with two-stage synchronizers. The held data must settle
# within one core period, before the synchronized request is used.
# Hold is kept between the two clocks here, because scan shift runs them at one
# period and in phase, and sign-off then times these paths as synchronous.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks apb_clk] -to [get_clocks clk]

# Acknowledge and read data, core to APB, bounded as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks apb_clk]
