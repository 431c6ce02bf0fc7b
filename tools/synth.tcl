# =============================================================================
# synth.tcl : gatesyn synthesis of tartu_sch at the SS corner
# =============================================================================
# Words: output folder, constraints file, then the RTL files.

set out_dir  [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl      [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first file sets the units, and the fakeram views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their source names and polarity, so that sign-off's RTL check
# and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$rtl
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_GATE_MIN_BITS)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The netlist hangs on the order in which gates are met: the one-gate fix of
# finding S8 drew 112,907 cells (36,422 um2) against 109,616 (36,127 um2)
# before it. Several draws, of which the best by the estimate of period and
# area stands, take that chance out: 4 gave 108,945 cells (36,111 um2).
synthesize -effort $::env(SYNTH_EFFORT) -tries $::env(SYNTH_TRIES) -stages $out_dir/stages

write_netlist -flat $out_dir/tartu_sch.v
write_hints $out_dir/hints
write_register_record -flat $out_dir/registers.tsv

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results
report_cell_usage -flat
report_checks -path_count 5
