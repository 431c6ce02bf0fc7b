// =============================================================================
// sch_wrappers_tb.sv : clock gate, reset and bit synchronizers
// =============================================================================

module sch_wrappers_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  localparam int CLK_HALF = 476;

  logic clk = 1'b0;

  always #(CLK_HALF * 1ps) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  logic enable      = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic rst_n       = 1'b0;
  logic scan_mode   = 1'b0;
  logic sync_rst_n;
  logic data_in     = 1'b0;
  logic data_out;

  sch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sch_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (sync_rst_n)
  );

  sch_sync_bit u_sync_bit (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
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

  int gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    repeat (4) @(negedge clk);

    // gate closed, open, and held open by the test enable
    gated_edges = 0;
    repeat (10) @(negedge clk);
    check(gated_edges == 0, "closed gate passes edges");
    enable = 1'b1;
    repeat (10) @(negedge clk);
    check(gated_edges == 10, $sformatf("open gate passed %0d of 10 edges", gated_edges));
    enable      = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (10) @(negedge clk);
    check(gated_edges == 10, "test enable opens the gate");
    test_enable = 1'b0;

    // an enable that changes while the clock is high makes no pulse
    gated_edges = 0;
    @(posedge clk);
    #(CLK_HALF / 2 * 1ps);
    enable = 1'b1;
    #1ps;
    check(gated_clk == 1'b0, "enable rising in the high phase glitches");
    @(negedge clk);
    enable = 1'b0;
    @(posedge clk);
    #(CLK_HALF / 2 * 1ps);
    check(gated_clk == 1'b0, "enable low at the negedge keeps the gate closed");
    @(negedge clk);
    enable = 1'b1;
    @(posedge clk);
    #(CLK_HALF / 2 * 1ps);
    enable = 1'b0;
    #1ps;
    check(gated_clk == 1'b1, "enable falling in the high phase cuts the pulse");
    @(negedge clk);

    // reset synchronizer: asserted at once, released on the second edge
    check(sync_rst_n == 1'b0, "synchronized reset before release");
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1ps;
    check(sync_rst_n == 1'b0, "released after one edge");
    @(posedge clk);
    #1ps;
    check(sync_rst_n == 1'b1, "not released after two edges");
    #(CLK_HALF / 3 * 1ps);
    rst_n = 1'b0;
    #1ps;
    check(sync_rst_n == 1'b0, "assertion waits for an edge");
    scan_mode = 1'b1;
    #1ps;
    rst_n = 1'b1;
    #1ps;
    check(sync_rst_n == 1'b1, "scan mode does not bypass");
    rst_n = 1'b0;
    #1ps;
    check(sync_rst_n == 1'b0, "scan mode does not follow the pin");
    scan_mode = 1'b0;
    rst_n     = 1'b1;

    // bit synchronizer: two edges
    @(negedge clk);
    data_in = 1'b1;
    @(posedge clk);
    #1ps;
    check(data_out == 1'b0, "bit synchronizer after one edge");
    @(posedge clk);
    #1ps;
    check(data_out == 1'b1, "bit synchronizer after two edges");

    if (errors == 0) begin
      $display("TEST PASS sch_wrappers_tb");
    end else begin
      $display("TEST FAIL sch_wrappers_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
