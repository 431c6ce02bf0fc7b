// =============================================================================
// sch_ingress.sv : ingress skid buffer and descriptor checks
// =============================================================================

module sch_ingress
  import sch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init_done,

  // pins
  input  logic               ing_valid,
  output logic               ing_ready,
  input  logic [79:0]        ing_data,

  // to the core
  output logic               enqueue_valid,
  input  logic               enqueue_ready,
  output descriptor_t        enqueue_descriptor,
  output logic [MCAST_W-1:0] enqueue_mcast_group,

  // error pulses
  output logic               parity_error,
  output logic               format_error
);

endmodule
