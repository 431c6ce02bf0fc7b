// =============================================================================
// sch_reset_sync.sv : reset synchronizer with scan bypass
// =============================================================================

module sch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n,
  output logic pin_rst_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release two edges after the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The ready and valid pins are gated by the last stage itself, ahead of
  // the scan bypass, so that they stay off the tree of the core reset and
  // leave reset at the same edge as the core. A copy of its own, fed from the
  // first stage, would give that stage two loads, and the first stage of a
  // synchronizer feeds its second stage alone. The pins take no scan bypass,
  // because the output budget leaves no room for the select.

  // The scan bypass is kept as a gate of its own. Folded into the logic
  // behind it, the select let rst_n reach the synchronized reset by a path
  // that holding scan_mode low does not block.
  (* keep *) logic bypass;

  assign bypass     = scan_mode & rst_n;
  assign sync_rst_n = bypass | (~scan_mode & second_stage);
  assign pin_rst_n  = second_stage;

endmodule
