// =============================================================================
// sch_march_sequencer.sv : March C- address and operation sequencer
// =============================================================================

module sch_march_sequencer
  import sch_pkg::*;
#(
  parameter int ADDRESS_W = 8
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      start,
  output bist_bus_t bist,
  output logic      finished
);

endmodule
