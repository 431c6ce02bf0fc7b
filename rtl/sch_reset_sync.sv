// =============================================================================
// sch_reset_sync.sv : reset synchronizer with scan bypass
// =============================================================================

module sch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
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

  assign sync_rst_n = scan_mode ? rst_n : second_stage;

endmodule
