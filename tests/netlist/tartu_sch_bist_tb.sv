// =============================================================================
// tartu_sch_bist_tb.sv : March C- BIST through the TAP, netlist
// =============================================================================

`timescale 1ns / 1ps

module tartu_sch_bist_tb;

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

  // Initialization ends within 2,200 cycles
  localparam int INIT_LIMIT  = 2400;
  localparam int BIST_LIMIT  = 21000;
  localparam int POLL_CYCLES = 1000;

  localparam logic [3:0] IR_BIST     = 4'b1000;
  localparam int         BIST_LENGTH = 26;
  localparam int         MACROS      = 24;

  localparam logic [11:0] REG_BIST_CYCLES = 12'h084;

  logic clk     = 1'b0;
  logic apb_clk = 1'b0;
  logic tck     = 1'b0;

  // APB and TCK start at odd phases, since all three clocks are asynchronous
  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1.37ns;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    #3.11ns;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  int cycle = 0;

  always @(posedge clk) cycle++;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        rst_n     = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        trst_n    = 1'b1;

  logic        ing_ready;
  logic [15:0] work_valid;
  logic [15:0] cmd_ready;
  logic [71:0] work_data [16];

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [31:0] scan_out;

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
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

`undef SCH_PORT

  sch_tb_apb apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  sch_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ---------------------------------------------------------------------------
  // Macros in the order of the BIST register's fail flags
  // ---------------------------------------------------------------------------
  function automatic string macro_path(int index);
    if (index < 16) return $sformatf("u_desc.g_bank[%0d].u_macro.u_macro", index);
    if (index < 18) return $sformatf("u_list.g_link[%0d].u_macro.u_macro", index - 16);
    if (index < 22) return $sformatf("u_list.g_list_bank[%0d].u_macro.u_macro", index - 18);
    if (index == 22) return "u_switch.u_macro.u_macro";
    return "u_repl.u_macro.u_macro";
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The macro models invert one read bit of every instance whose path holds
  // the +sram_fault text, so exactly those flags are expected. With
  // +expect_clear every flag is expected clear all the same, which a forced
  // fault must fail.
  logic [MACROS-1:0] expected = '0;
  string             fault    = "";

  initial begin
    if ($value$plusargs("sram_fault=%s", fault) && !$test$plusargs("expect_clear")) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        expected[macro] = contains(macro_path(macro), fault);
      end
      if (expected == '0) $fatal(1, "+sram_fault=%s names none of the %0d macros", fault, MACROS);
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  task automatic wait_ready(string after);
    int start;
    start = cycle;
    while (ing_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > INIT_LIMIT) $fatal(1, "ing_ready not high %0d cycles after %s", INIT_LIMIT, after);
    end
    $display("%t  ready %0d cycles after %s", $realtime, cycle - start, after);
  endtask

  initial begin
    logic [3:0]              captured;
    logic [63:0]             data_out;
    logic [BIST_LENGTH-1:0]  status;
    logic [31:0]             data;
    bit                      error;
    int                      start;
    int                      failures;

    // All three resets, each at its minimum length
    #0.2ns;
    tap.hold_tms_high();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    trst_n    = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #(APB_PERIOD / 4) apb_rst_n = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(negedge tck);
        trst_n = 1'b1;
      end
    join
    wait_ready("core reset");

    // Start
    failures = 0;
    tap.shift_ir(IR_BIST, captured);
    if (captured !== 4'b0001) $fatal(1, "IR capture %b, 0001 expected", captured);
    tap.shift_dr(BIST_LENGTH, 64'd1, data_out);
    start = cycle;

    // Poll DONE
    forever begin
      repeat (POLL_CYCLES) @(posedge clk);
      tap.shift_dr(BIST_LENGTH, 64'd0, data_out);
      status = data_out[BIST_LENGTH-1:0];
      if (status[0] === 1'b1 || cycle - start > 2 * BIST_LIMIT) break;
      if (status[1] !== 1'b1) begin
        $display("%t  BIST register reads %h during the run, BUSY expected", $realtime, status);
        failures++;
      end
      if (ing_ready !== 1'b0) begin
        $display("%t  ing_ready is %b during the run, the core should be held in reset", $realtime, ing_ready);
        failures++;
      end
    end
    $display("%t  BIST register %h after %0d cycles", $realtime, status, cycle - start);

    // The end of the run releases the core, which builds its tables again
    wait_ready("the BIST run");
    apb.read(REG_BIST_CYCLES, data, error);

    // Verdict
    if (status[0] !== 1'b1) begin
      $display("DONE not set after %0d cycles", cycle - start);
      failures++;
    end
    if (status[1] !== 1'b0) begin
      $display("BUSY set with DONE");
      failures++;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      logic flag;
      flag = status[2 + macro];
      $display("macro %2d  %s  %s%s", macro, macro_path(macro), flag === 1'b1 ? "fail" : flag === 1'b0 ? "pass" : "unknown",
               flag !== expected[macro] ? "  (wrong)" : "");
      if (flag !== expected[macro]) failures++;
    end
    if (error || $isunknown(data) || data[15:0] > BIST_LIMIT || data[15:0] < 16'd20480) begin
      $display("BIST_CYCLES reads %h (pslverr %b), 20,480 to %0d expected", data, error, BIST_LIMIT);
      failures++;
    end else begin
      $display("BIST_CYCLES %0d", data[15:0]);
    end
    failures += apb.failures + tap.failures;

    if (failures != 0) begin
      $error("BIST FAIL: %0d wrong results, flags %h against %h expected", failures, status[BIST_LENGTH-1:2], expected);
    end else if (expected != '0) begin
      $display("BIST PASS: DONE, %0d of %0d macros flagged as forced (%s), the others pass", $countones(expected),
               MACROS, fault);
    end else begin
      $display("BIST PASS: DONE, %0d of %0d macros pass", MACROS, MACROS);
    end
    $finish;
  end

endmodule
