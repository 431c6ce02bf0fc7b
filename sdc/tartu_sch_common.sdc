# =============================================================================
# tartu_sch_common.sdc : clocks, port budgets and crossings, every mode
# =============================================================================
# Times in ps, loads in fF. The mode file sets the periods, the setup
# uncertainties, the scan budget and its case analysis, then sources this file.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
create_clock -name tck     -period $tck_period [get_ports tck]

set_clock_uncertainty -setup $clk_setup [get_clocks clk]
set_clock_uncertainty -setup $apb_setup [get_clocks apb_clk]
set_clock_uncertainty -setup $tck_setup [get_clocks tck]
set_clock_uncertainty -hold  10         [get_clocks {clk apb_clk tck}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# A timing view leaves the driver out: the slow cell's delay would stand in
# every arc of the view, at the fast corner too.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival apb_clk]
set tap_edge  [at_mean_arrival tck]

# Ingress
set ingress_in  [get_ports {ing_valid ing_data[*]}]
set ingress_out [get_ports ing_ready]
set_input_delay  {*}$core_edge -max 380 $ingress_in
set_input_delay  {*}$core_edge -min 0   $ingress_in
set_output_delay {*}$core_edge -max 380 $ingress_out
set_output_delay {*}$core_edge -min 0   $ingress_out

# Core-cluster ports
set cluster_in  [get_ports {port*_work_ready port*_cmd_valid port*_cmd_data[*]}]
set cluster_out [get_ports {port*_work_valid port*_work_data[*] port*_cmd_ready}]
set_input_delay  {*}$core_edge -max 520 $cluster_in
set_input_delay  {*}$core_edge -min 0   $cluster_in
set_output_delay {*}$core_edge -max 520 $cluster_out
set_output_delay {*}$core_edge -min 0   $cluster_out

# APB
set apb_in  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 4500 $apb_in
set_input_delay  {*}$apb_edge -min 0    $apb_in
set_output_delay {*}$apb_edge -max 4500 $apb_out
set_output_delay {*}$apb_edge -min 0    $apb_out

# TAP
# tms and tdi change on the falling tck edge and are sampled on the rising
# one, so their budget counts from the falling edge and leaves the block half
# a tck period. tdo and tdo_en leave on the falling edge and are sampled on
# the rising one, so their budget counts to the rising edge.
set tap_in  [get_ports {tms tdi}]
set tap_out [get_ports {tdo tdo_en}]
set_input_delay  {*}$tap_edge -clock_fall -max 8000 $tap_in
set_input_delay  {*}$tap_edge -clock_fall -min 0    $tap_in
set_output_delay {*}$tap_edge             -max 8000 $tap_out
set_output_delay {*}$tap_edge             -min 0    $tap_out

# Scan
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -max $scan_budget $scan_in_ports
set_input_delay  {*}$core_edge -min 0            $scan_in_ports
set_output_delay {*}$core_edge -max $scan_budget $scan_out_ports
set_output_delay {*}$core_edge -min 0            $scan_out_ports

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Each reset is asynchronous to every clock. Its assertion must reach the
# synchronizer of its domain and the ready and valid outputs that it forces
# low within one period of its own clock, so it gets that bound and no hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB reset, bounded by one APB period for the same reason
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# TAP reset, bounded by one tck period for the same reason
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# -----------------------------------------------------------------------------
# TAP and core crossing
# -----------------------------------------------------------------------------
# The BIST start crosses into the core and the BIST status back through
# two-stage synchronizers. The held data must settle within one core period,
# before the synchronized strobe is used, so each direction gets that bound
# and no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST status and the core reset state, core to TAP, bounded as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
