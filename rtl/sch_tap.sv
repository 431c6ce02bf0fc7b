// =============================================================================
// sch_tap.sv : IEEE 1149.1 TAP with IDCODE, BYPASS and BIST
// =============================================================================

module sch_tap
  import sch_pkg::*;
(
  // TAP pins
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  // core clock and synchronized core reset
  input  logic                  clk,
  input  logic                  rst_n,

  // BIST controller, core domain
  output logic                  bist_start,
  input  logic                  bist_done,
  input  logic                  bist_busy,
  input  logic [NUM_MACROS-1:0] bist_fail
);

endmodule
