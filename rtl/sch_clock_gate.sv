// =============================================================================
// sch_clock_gate.sv : integrated clock gate wrapper
// =============================================================================

module sch_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated rather than inferred, because gate-level
  // simulation takes the latch's old value on the opening edge.
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
