// =============================================================================
// tartu_sch_reset_tb.sv : control outputs known after reset, netlist
// =============================================================================

`timescale 1ns / 1ps

module tartu_sch_reset_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  localparam realtime CLK_PERIOD = 0.952ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime TCK_PERIOD = 20ns;

  // Minimum reset lengths in cycles of each domain's own clock
  localparam int CORE_RESET_CYCLES = 80;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int TAP_RESET_CYCLES  = 4;

  // Initialization ends within 2,200 cycles, so the check runs past it
  localparam int CHECK_CYCLES = 2500;

  logic clk     = 1'b0;
  logic apb_clk = 1'b0;
  logic tck     = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        rst_n;
  logic        apb_rst_n;
  logic        trst_n;

  logic        ing_ready;
  logic [15:0] work_valid;
  logic [15:0] cmd_ready;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tdo;
  logic        tdo_en;
  logic [31:0] scan_out;

  logic [71:0] work_data [16];
  logic [31:0] apb_prdata;

`define SCH_PORT(n) \
    .port``n``_work_valid (work_valid[n]), \
    .port``n``_work_ready (1'b1), \
    .port``n``_work_data  (work_data[n]), \
    .port``n``_cmd_valid  (1'b0), \
    .port``n``_cmd_ready  (cmd_ready[n]), \
    .port``n``_cmd_data   (48'd0),

  tartu_sch dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ing_valid    (1'b0),
    .ing_ready    (ing_ready),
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
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

`undef SCH_PORT

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // +skip_reset=NAME holds that reset high from the start, for the failing
  // case. It is set once at time 0, since a low pulse there would reset the
  // synchronizers.
  string skipped = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    rst_n     = skipped != "rst_n" ? 1'b0 : 1'b1;
    apb_rst_n = skipped != "apb_rst_n" ? 1'b0 : 1'b1;
    trst_n    = skipped != "trst_n" ? 1'b0 : 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #(APB_PERIOD / 4) apb_rst_n = 1'b1;
  end

  initial begin
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    #(TCK_PERIOD / 4) trst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  int unknown = 0;

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%t  %s is %b", $realtime, name, value);
      end
    end
  endtask

  initial begin
    wait (rst_n && apb_rst_n && trst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      expect_known("ing_ready", 16'(ing_ready));
      expect_known("portN_work_valid", work_valid);
      expect_known("portN_cmd_ready", cmd_ready);
      expect_known("apb_pready", 16'(apb_pready));
      expect_known("apb_pslverr", 16'(apb_pslverr));
      expect_known("tdo", 16'(tdo));
      expect_known("tdo_en", 16'(tdo_en));
    end
    if (unknown != 0) begin
      $error("RESET FAIL: %0d unknown control outputs after reset", unknown);
    end else begin
      $display("RESET PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
