# =============================================================================
# tartu_sch_mbist.sdc : memory BIST run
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
# BIST runs in functional use: scan chains, test enables and bypasses off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set bist_run_flop [get_cells {u_mbist.active$*}]
set bist_run_pin  [get_pins -of_objects $bist_run_flop -filter "direction == output"]
set bist_running  [expr {[get_property $bist_run_pin lib_pin_name] eq "QN" ? 0 : 1}]

# No pin selects a BIST run, so the controller's run flag is held active. Every
# collar then takes the March sequencer's side and the functional core is held
# in reset, as during a run. The flag's flip-flop may keep only QN, which is
# then held low.
set_case_analysis $bist_running $bist_run_pin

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
