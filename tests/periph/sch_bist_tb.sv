// =============================================================================
// sch_bist_tb.sv : TAP, March controller and all 24 collars
// =============================================================================

module sch_bist_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import sch_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  localparam int CLK_HALF = 476;
  localparam int TCK_HALF = 10000;

  logic clk    = 1'b0;
  logic tck    = 1'b0;
  logic rst_n  = 1'b0;
  logic trst_n = 1'b0;
  logic tms    = 1'b1;
  logic tdi    = 1'b0;
  logic tdo;

  always #(CLK_HALF * 1ps) clk = ~clk;
  always #(TCK_HALF * 1ps) tck = ~tck;

  logic core_rst_n;

  sch_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .sync_rst_n (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  logic                  bist_start;
  logic                  bist_active;
  logic                  bist_done;
  logic [NUM_MACROS-1:0] fail_flags;
  logic [NUM_MACROS-1:0] macro_fail;
  logic [15:0]           bist_cycles;
  bist_bus_t             bist_short;
  bist_bus_t             bist_long;

  sch_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_busy  (bist_active),
    .bist_fail  (fail_flags)
  );

  sch_mbist u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .bist_short (bist_short),
    .bist_long  (bist_long),
    .macro_fail (macro_fail),
    .active     (bist_active),
    .done       (bist_done),
    .fail_flags (fail_flags),
    .cycles     (bist_cycles)
  );

  // functional port, shared by every macro
  logic        request;
  logic        write;
  logic [10:0] address;
  logic [63:0] wdata;
  logic [63:0] descriptor_rdata [16];
  logic [38:0] link_rdata [2];
  logic [33:0] head_rdata [5];
  logic [63:0] group_rdata;

  for (genvar bank = 0; bank < 16; bank++) begin : g_desc
    sch_sram_256x64 u_sram (
      .clk       (clk),
      .req       (request),
      .write     (write),
      .addr      (address[7:0]),
      .wdata     (wdata),
      .rdata     (descriptor_rdata[bank]),
      .bist      (bist_short),
      .bist_fail (macro_fail[bank])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_link
    sch_sram_2048x39 u_sram (
      .clk       (clk),
      .req       (request),
      .write     (write),
      .addr      (address),
      .wdata     (wdata[38:0]),
      .rdata     (link_rdata[bank]),
      .bist      (bist_long),
      .bist_fail (macro_fail[16 + bank])
    );
  end

  for (genvar bank = 0; bank < 5; bank++) begin : g_head
    sch_sram_256x34 u_sram (
      .clk       (clk),
      .req       (request),
      .write     (write),
      .addr      (address[7:0]),
      .wdata     (wdata[33:0]),
      .rdata     (head_rdata[bank]),
      .bist      (bist_short),
      .bist_fail (macro_fail[18 + bank])
    );
  end

  sch_sram_256x64 u_group (
    .clk       (clk),
    .req       (request),
    .write     (write),
    .addr      (address[7:0]),
    .wdata     (wdata),
    .rdata     (group_rdata),
    .bist      (bist_short),
    .bist_fail (macro_fail[23])
  );

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // TAP access
  // ---------------------------------------------------------------------------
  task automatic tap_step(input bit mode, input bit data, output bit out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    @(negedge tck);
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [39:0] data, output logic [39:0] captured);
    bit unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Functional access while BIST runs
  // ---------------------------------------------------------------------------
  bit noise = 1'b0;

  always @(negedge clk) begin
    if (noise) begin
      request <= 1'b1;
      write   <= 1'b1;
      address <= 11'($urandom);
      wdata   <= {$urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // No unknown control output once the resets have acted
  // ---------------------------------------------------------------------------
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_done) begin
      check(!$isunknown({tdo, bist_active, bist_done, fail_flags, bist_start, macro_fail}), "unknown control output");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [39:0] captured;
  logic [3:0]  ir_captured;
  int          expect_fail;
  logic [23:0] expected_flags;

  initial begin
    request = 1'b0;
    write   = 1'b0;
    address = '0;
    wdata   = '0;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = -1;
    end
    expected_flags = (expect_fail >= 0) ? 24'(1) << expect_fail : '0;

    #(TCK_HALF * 9 * 1ps);
    trst_n = 1'b1;
    repeat (100) @(posedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    tap_reset();
    repeat (4) @(posedge clk);
    reset_done = 1'b1;

    // functional write, read two cycles later, and hold while idle
    @(negedge clk);
    request = 1'b1;
    write   = 1'b1;
    address = 11'h5A5;
    wdata   = 64'hFEDC_BA98_7654_3210;
    @(negedge clk);
    write   = 1'b0;
    @(negedge clk);
    request = 1'b0;
    @(negedge clk);
    // a forced fault shows here too, so these checks are for a clean run
    if (expect_fail < 0) begin
      check(descriptor_rdata[3] == 64'hFEDC_BA98_7654_3210, "descriptor read data");
      check(link_rdata[1] == 39'h18_7654_3210, "link read data");
      check(head_rdata[4] == 34'h0_7654_3210, "head read data");
      repeat (5) @(negedge clk);
      check(group_rdata == 64'hFEDC_BA98_7654_3210, "read data held while idle");
    end

    // IDCODE after reset, and the IR capture value
    shift_dr(32, 40'hFF_FFFF_FFFF, captured);
    check(captured[31:0] == 32'h15C4_D001, $sformatf("IDCODE %h", captured[31:0]));
    shift_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0001, $sformatf("IR capture %b", ir_captured));

    // BYPASS, by its code and by an unlisted one
    shift_dr(9, 40'h0_0000_00B5, captured);
    check(captured[8:0] == 9'h16A, $sformatf("BYPASS %h", captured[8:0]));
    shift_ir(4'b0110, ir_captured);
    shift_dr(9, 40'h0_0000_0153, captured);
    check(captured[8:0] == 9'h0A6, $sformatf("unlisted code %h", captured[8:0]));

    // BIST register at rest
    shift_ir(4'b1000, ir_captured);
    shift_dr(26, '0, captured);
    check(captured[25:0] == '0, $sformatf("BIST at rest %h", captured[25:0]));

    // START during the core reset is ignored, and the register reads 0
    rst_n = 1'b0;
    tap_idle(4);
    shift_dr(26, 40'h1, captured);
    check(captured[25:0] == '0, "BIST capture in core reset");
    tap_idle(4);
    check(!bist_active, "START in core reset ignored");
    rst_n = 1'b1;
    tap_idle(8);
    check(!bist_active, "START in core reset ignored after release");

    // run, with functional writes that the collars must ignore
    shift_dr(26, 40'h1, captured);
    noise = 1'b1;
    tap_idle(4);
    check(bist_active, "BIST running");
    shift_dr(26, 40'h1, captured);
    check(captured[1:0] == 2'b10, $sformatf("BUSY during run %b", captured[1:0]));

    // a TAP reset does not stop the run
    trst_n = 1'b0;
    #(TCK_HALF * 3 * 1ps);
    check(tdo == 1'b0, "tdo low in TAP reset");
    trst_n = 1'b1;
    tap_reset();
    shift_ir(4'b1000, ir_captured);
    check(bist_active, "BIST survives TAP reset");

    while (bist_active) begin
      tap_idle(50);
    end
    noise   = 1'b0;
    @(negedge clk);
    request = 1'b0;
    tap_idle(4);
    shift_dr(26, '0, captured);
    check(captured[0] == 1'b1, "DONE");
    check(captured[1] == 1'b0, "BUSY at end");
    check(captured[25:2] == expected_flags, $sformatf("fail flags %h, expected %h", captured[25:2], expected_flags));
    check(bist_cycles <= 16'd21000, $sformatf("BIST took %0d cycles", bist_cycles));
    $display("FIGURE bist_cycles %0d", bist_cycles);

    // a second START while done restarts the run
    shift_dr(26, 40'h1, captured);
    tap_idle(4);
    check(bist_active, "second run");

    if (errors == 0) begin
      $display("TEST PASS sch_bist_tb");
    end else begin
      $display("TEST FAIL sch_bist_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
