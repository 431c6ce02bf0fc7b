// =============================================================================
// tartu_sch_scan_tb.sv : shift through every scan chain, netlist
// =============================================================================

`timescale 1ns / 1ps

module tartu_sch_scan_tb;

  localparam int      CHAINS       = 32;
  localparam realtime SHIFT_PERIOD = 10ns;

  // Cycles shifted beyond the longest chain
  localparam int EXTRA_CYCLES = 128;

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------
  // One word a chain from +chains=FILE: bit 24 set where the chain inverts,
  // bits 23:0 its length in flip-flops.
  logic [24:0] chain_data [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          longest = 0;

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    $readmemh(path, chain_data);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_data[chain])) begin
        $fatal(1, "%s holds no word for chain %0d", path, chain);
      end
      length[chain]   = int'(chain_data[chain][23:0]);
      inverted[chain] = chain_data[chain][24];
      longest         = length[chain] > longest ? length[chain] : longest;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Both scan clocks run at the shift period, in phase
  logic        clk = 1'b0;
  logic [31:0] scan_in;
  wire  [31:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

`define SCH_PORT(n) \
    .port``n``_work_valid (), \
    .port``n``_work_ready (1'b0), \
    .port``n``_work_data  (), \
    .port``n``_cmd_valid  (1'b0), \
    .port``n``_cmd_ready  (), \
    .port``n``_cmd_data   (48'd0),

  tartu_sch dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ing_valid    (1'b0),
    .ing_ready    (),
    .ing_data     (80'd0),
    `SCH_PORT(0)
    `SCH_PORT(1)
    `SCH_PORT(2)
    `SCH_PORT(3)
    `SCH_PORT(4)
    `SCH_PORT(5)
    `SCH_PORT(6)
    `SCH_PORT(7)
    `SCH_PORT(8)
    `SCH_PORT(9)
    `SCH_PORT(10)
    `SCH_PORT(11)
    `SCH_PORT(12)
    `SCH_PORT(13)
    `SCH_PORT(14)
    `SCH_PORT(15)
    .apb_clk      (clk),
    .apb_rst_n    (1'b1),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .tck          (1'b0),
    .trst_n       (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .tdo_en       (),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

`undef SCH_PORT

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Inputs change and outputs are sampled on the falling edge. After the Nth
  // rising edge, chain i shows the bit driven before edge N - length[i] + 1.
  logic [31:0] pattern [$];
  int          errors  [CHAINS];
  int          checked = 0;

  initial begin
    int failed;

    scan_in = $urandom;
    pattern.push_back(scan_in);
    #0;
    for (int edge_count = 1; edge_count <= longest + EXTRA_CYCLES; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   index;
        logic expected;
        index = edge_count - length[chain];
        if (index < 0) continue;
        expected = pattern[index][chain] ^ inverted[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("%t  scan_out[%0d] is %b after %0d shifts, %b expected", $realtime, chain,
                     scan_out[chain], edge_count, expected);
          end
        end
      end
      scan_in = $urandom;
      pattern.push_back(scan_in);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $display("chain %0d (%0d flops): %0d wrong bits", chain, length[chain], errors[chain]);
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains deliver a wrong pattern", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d bits checked", CHAINS,
               length.min()[0], longest, checked);
    end
    $finish;
  end

endmodule
