// =============================================================================
// sch_sram_256x64.sv : 256 by 64 SRAM with its BIST collar
// =============================================================================

module sch_sram_256x64
  import sch_pkg::*;
(
  input  logic            clk,
  input  logic            req,
  input  logic            write,
  input  logic [7:0]      addr,
  input  logic [63:0]     wdata,
  output logic [63:0]     rdata,
  input  bist_bus_t       bist,
  output logic            bist_fail
);

  // ---------------------------------------------------------------------------
  // Input registers at the macro pins
  // ---------------------------------------------------------------------------
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (bist.active) begin
      enable_q  <= bist.read | bist.write;
      write_q   <= bist.write;
      address_q <= bist.address[7:0];
      data_q    <= {64{bist.data}};
    end else begin
      enable_q  <= req;
      write_q   <= write;
      address_q <= addr;
      data_q    <= wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro clock gate
  // ---------------------------------------------------------------------------
  // The macro is clocked only in cycles that access it, and in every cycle of
  // a BIST run. The test enable is tied here and joined to scan_en when the
  // scan chains are inserted.
  logic macro_clock;

  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q | bist.active),
    .test_enable (1'b0),
    .gated_clk   (macro_clock)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (data_q),
    .clk     (macro_clock),
    .ce_in   (enable_q)
  );

  // ---------------------------------------------------------------------------
  // Compare, two cycles behind the request
  // ---------------------------------------------------------------------------
  logic        check_q;
  logic        check_qq;
  logic        expected_q;
  logic        expected_qq;

  always_ff @(posedge clk) begin
    check_q     <= bist.active & bist.check;
    check_qq    <= check_q;
    expected_q  <= bist.expected;
    expected_qq <= expected_q;
  end

  always_ff @(posedge clk) begin
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check_qq && rdata != {64{expected_qq}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
