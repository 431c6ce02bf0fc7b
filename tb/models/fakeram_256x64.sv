// =============================================================================
// fakeram_256x64.sv : behavioural model of the 256 by 64 SRAM macro
// =============================================================================

module fakeram_256x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // ---------------------------------------------------------------------------
  // Fault injection
  // ---------------------------------------------------------------------------
  // +sram_fault=TEXT inverts read bit +sram_fault_bit=N (default 0) of every
  // instance whose hierarchical name contains TEXT.
  logic [BITS-1:0] fault_mask;
  string           path = $sformatf("%m");

  initial begin
    string pattern;
    int    bit_index;

    fault_mask = '0;
    bit_index  = 0;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      void'($value$plusargs("sram_fault_bit=%d", bit_index));
      for (int start = 0; start + pattern.len() <= path.len(); start++) begin
        if (path.substr(start, start + pattern.len() - 1) == pattern) begin
          fault_mask = BITS'(1) << (bit_index % BITS);
        end
      end
      if (fault_mask != '0) begin
        $display("sram fault: read bit %0d of %s inverted", bit_index % BITS, path);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  // Read data comes one edge after a read and holds while the macro is idle.
  // The macro's views leave the output of a write cycle open, and macros
  // differ there (old data, new data, or the last read kept), so the model
  // keeps the last read. The design takes read data only from read cycles,
  // and a read that goes to the macro as a write then shows as stale data.
  // An unknown address or write enable spoils the whole array, as the kit's
  // model does.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || ($isunknown(addr_in) && we_in !== 1'b0)) begin
        for (int word = 0; word < WORD_DEPTH; word++) begin
          mem[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end else begin
          rd_out <= mem[addr_in] ^ fault_mask;
        end
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
