// =============================================================================
// sch_mbist.sv : March C- controller for all 24 macros
// =============================================================================

module sch_mbist
  import sch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,

  // collars
  output bist_bus_t             bist_short,
  output bist_bus_t             bist_long,
  input  logic [NUM_MACROS-1:0] macro_fail,

  // status
  output logic                  active,
  output logic                  done,
  output logic [NUM_MACROS-1:0] fail_flags,
  output logic [15:0]           cycles
);

endmodule
