# =============================================================================
# tartu_sch.toml : sign-off configuration of the scheduler block
# =============================================================================
include = "signoff/tartu_sch.limits.toml"
name    = "tartu_sch-$case"
design  = "design.json"

# The constraint audit times every input port on its own, and each such
# search covers the whole routed layout: 5 to 6 s a port with one thread at
# 110,000 cells, before and again after the path exceptions (a timer run on
# the run-21 layout). With about 960 inputs that is some three hours a mode on
# an idle core, above the 180 minutes of patience 3 (run 21's audits ran out).
patience = 6

# case = "bist" times the IR check at the power of a parallel BIST run
[vars]
case = "workload"
flow = "build/flow"

# -----------------------------------------------------------------------------
# Implementation outputs
# -----------------------------------------------------------------------------
[files]
synth = "$flow/tartu_sch_synth.v"
def   = "$flow/tartu_sch_final.def"
gds   = "$flow/tartu_sch_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/tartu_sch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/tartu_sch_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/tartu_sch_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/tartu_sch_mbist.sdc"]

# -----------------------------------------------------------------------------
# TDO pad enable
# -----------------------------------------------------------------------------
# The enable of the chip's TDO pad leaves the block with tdo, so it takes the
# specification's TAP budget.
[[timing.port]]
name      = ["tdo_en"]
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 8.0]

# -----------------------------------------------------------------------------
# Scan pin budgets
# -----------------------------------------------------------------------------
# The specification gives none: the shift budget leaves the chip 40% of the
# 10 ns shift period each way, and the at-speed modes take the ingress budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# -----------------------------------------------------------------------------
# Clock and reset crossings
# -----------------------------------------------------------------------------
# Test modes first: scan_mode takes the core and APB resets past their
# synchronizers, straight from the pins.
[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_rst_n"]
modes  = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizers from the pins, and the tester changes a reset only between patterns"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_rst_n"]
modes  = ["mbist"]
reason = "the BIST mode holds the run flag active by case analysis, and the run flag holds the scheduling logic in reset, so rst_n changes no scheduling register in this mode. The synchronizers and their gating are those checked under scheme reset in functional mode"

[[crossing]]
scheme = "other"
from   = ["u_regs.u_bridge.write_q*", "u_regs.u_bridge.address_q*", "u_regs.u_bridge.wdata_q*"]
modes  = ["mbist"]
reason = "the run flag, held active in this mode, clears the group-table request, so the table's staging registers lose the qualifier that follows the request synchronizer. The handshake is the one checked under scheme qualified in functional and capture modes"

[[crossing]]
scheme = "other"
from   = ["u_regs.u_bridge.*"]
to     = ["scan_out*"]
modes  = ["func", "capture", "mbist"]
reason = "a chain that ends on an APB flip-flop drives its scan_out pin, which the tester reads only while shifting, when both clocks run at one period and in phase"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each reset pin feeds a two-stage synchronizer in its own domain, asserting at once and releasing two edges later"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TAP reset at the pin: TMS is held high through the release, so the controller stays in Test-Logic-Reset and no register changes on the first tck edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_bridge.request_q*", "u_regs.u_bridge.acknowledge_q*"]
reason = "APB request and its acknowledge, level coded, each through two stages"

[[crossing]]
scheme = "other"
from   = ["u_regs.u_bridge.wdata_q*"]
to     = ["u_repl.u_macro.data_q*"]
reason = "the group table's pin register loads the held APB write word in every cycle, and only the table write uses it. That write's enable follows the request synchronizer, and the word stays still from the request to its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_bridge.write_q*", "u_regs.u_bridge.address_q*", "u_regs.u_bridge.wdata_q*", "u_regs.u_bridge.error_core_q*", "u_regs.u_bridge.rdata_core_q*"]
reason = "APB request and response words, held while the request or the acknowledge is up and taken only under its synchronized copy"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.start_request*", "u_tap.start_acknowledge*"]
reason = "BIST start from the TAP and its acknowledge from the core, each through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.active*", "u_mbist.done*", "u_mbist.fail_flags*", "*reset_sync.second_stage*"]
reason = "BIST busy, done and fail flags and the core reset state into the TAP, a bit each through two stages. The flags settle before DONE rises, and DONE takes one stage more"

# -----------------------------------------------------------------------------
# Scan and allowed structures
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains and their lockup latches are stitched by placement after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from clk to apb_clk flip-flops"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so the two low bits are ignored"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------
# Macro power is taken at one access per cycle in both cases, which is the
# BIST load and bounds the workload's.
[power]
workload = "test=$case"

# Bumps on one 50 um checkerboard over the die, VDD and VSS alternating, each
# fed at the nearest crossing of its own net's M8 and M9 straps. Generated by
# scripts/write_bump_sources.py from the run-21 DEF; rerun it after a grid change.
[power.sources]
VDD = [
  ["M9",  19.080,  12.680], ["M9", 115.080,  12.680], ["M9", 217.480,  12.680],
  ["M9",  70.280,  57.480], ["M9", 166.280,  57.480], ["M9", 268.680,  57.480],
  ["M9",  19.080, 108.680], ["M9", 115.080, 108.680], ["M9", 217.480, 108.680],
  ["M9",  70.280, 159.880], ["M9", 166.280, 159.880], ["M9", 268.680, 159.880],
  ["M9",  19.080, 211.080], ["M9", 115.080, 211.080], ["M9", 217.480, 211.080],
]
VSS = [
  ["M9",  67.080,   9.480], ["M9", 169.480,   9.480], ["M9", 265.480,   9.480],
  ["M9",  15.880,  60.680], ["M9", 118.280,  60.680], ["M9", 214.280,  60.680],
  ["M9",  67.080, 111.880], ["M9", 169.480, 111.880], ["M9", 265.480, 111.880],
  ["M9",  15.880, 156.680], ["M9", 118.280, 156.680], ["M9", 214.280, 156.680],
  ["M9",  67.080, 207.880], ["M9", 169.480, 207.880], ["M9", 265.480, 207.880],
]

[power.macro_mw]
fakeram_256x64   = 1.0
fakeram7_256x34  = 1.0
fakeram7_2048x39 = 2.0

# -----------------------------------------------------------------------------
# Coverage and mutants
# -----------------------------------------------------------------------------
# Every macro model is forced wrong at once, so that the compare and the fail
# flag of each collar are seen to work. The bench's own fault run forces one.
[[extra_bench]]
top       = "tartu_sch_tb"
files     = ["tb/sch_tb_pkg.sv", "tb/sch_tb_apb.sv", "tb/sch_tb_tap.sv", "tb/tartu_sch_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=bist_fault +fault_mask=ffffff +sram_fault=u_macro.u_macro +sram_fault_bit=38"]
