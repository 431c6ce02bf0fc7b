// =============================================================================
// sch_sram_gate_tb.sv : SRAM wrappers with gated macro clocks
// =============================================================================

module sch_sram_gate_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import sch_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  localparam int CLK_HALF = 476;

  logic clk = 1'b0;

  always #(CLK_HALF * 1ps) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  // Unit 0 is the 256 by 64 wrapper, unit 1 the 256 by 34 and unit 2 the
  // 2048 by 39. Each has its own request and shares the other inputs.
  localparam int UNITS = 3;
  localparam int WIDTH [UNITS] = '{64, 34, 39};
  localparam int DEPTH [UNITS] = '{256, 256, 2048};

  logic [UNITS-1:0] request = '0;
  logic             write   = 1'b0;
  logic [10:0]      address = '0;
  logic [63:0]      wdata   = '0;
  bist_bus_t        bist    = '0;
  logic [63:0]      rdata     [UNITS];
  logic [UNITS-1:0] bist_fail;

  sch_sram_256x64 u_sram_256x64 (
    .clk       (clk),
    .req       (request[0]),
    .write     (write),
    .addr      (address[7:0]),
    .wdata     (wdata),
    .rdata     (rdata[0]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  assign rdata[1][63:34] = '0;

  sch_sram_256x34 u_sram_256x34 (
    .clk       (clk),
    .req       (request[1]),
    .write     (write),
    .addr      (address[7:0]),
    .wdata     (wdata[33:0]),
    .rdata     (rdata[1][33:0]),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  assign rdata[2][63:39] = '0;

  sch_sram_2048x39 u_sram_2048x39 (
    .clk       (clk),
    .req       (request[2]),
    .write     (write),
    .addr      (address),
    .wdata     (wdata[38:0]),
    .rdata     (rdata[2][38:0]),
    .bist      (bist),
    .bist_fail (bist_fail[2])
  );

  // ---------------------------------------------------------------------------
  // Macro clock edges
  // ---------------------------------------------------------------------------
  logic [UNITS-1:0] macro_clock;
  int               macro_edges [UNITS] = '{0, 0, 0};

  assign macro_clock = {u_sram_2048x39.u_macro.clk, u_sram_256x34.u_macro.clk, u_sram_256x64.u_macro.clk};

  always @(posedge macro_clock[0]) macro_edges[0]++;
  always @(posedge macro_clock[1]) macro_edges[1]++;
  always @(posedge macro_clock[2]) macro_edges[2]++;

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

  function automatic logic [63:0] width_mask(input int unit);
    return (WIDTH[unit] == 64) ? '1 : (64'(1) << WIDTH[unit]) - 64'(1);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference of each wrapper
  // ---------------------------------------------------------------------------
  // A request is taken at one edge and reaches the macro at the next. The
  // macro clock must rise at an edge exactly when a request reaches the macro
  // there, or when BIST is active at that edge. With +expect_ungated the
  // bench expects a free-running macro clock instead, which must fail.
  typedef struct {
    bit          enable;
    bit          write;
    int          address;
    logic [63:0] data;
  } access_t;

  bit          ungated;
  access_t     pending       [UNITS];
  logic [63:0] memory        [UNITS][2048];
  logic [63:0] expected_data [UNITS];
  bit          data_known    [UNITS];
  bit          edge_expected [UNITS];

  initial begin
    ungated = $test$plusargs("expect_ungated");
    for (int unit = 0; unit < UNITS; unit++) begin
      pending[unit]    = '{enable: 1'b0, write: 1'b0, address: 0, data: '0};
      data_known[unit] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      edge_expected[unit] = ungated || pending[unit].enable || bist.active;

      // access at the macro
      if (pending[unit].enable) begin
        if (pending[unit].write) begin
          memory[unit][pending[unit].address] = pending[unit].data;
          data_known[unit] = 1'b0;
        end else begin
          expected_data[unit] = memory[unit][pending[unit].address];
          data_known[unit]    = !$isunknown(expected_data[unit]);
        end
      end

      // request into the pin registers
      if (bist.active) begin
        pending[unit].enable  = bist.read | bist.write;
        pending[unit].write   = bist.write;
        pending[unit].address = int'(bist.address) % DEPTH[unit];
        pending[unit].data    = {64{bist.data}} & width_mask(unit);
      end else begin
        pending[unit].enable  = request[unit];
        pending[unit].write   = write;
        pending[unit].address = int'(address) % DEPTH[unit];
        pending[unit].data    = wdata & width_mask(unit);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle checks, each over the cycle whose rising edge has just passed
  // ---------------------------------------------------------------------------
  bit checking = 1'b0;
  int cycle    = 0;
  int clocked_cycles [UNITS] = '{0, 0, 0};
  int gated_cycles   [UNITS] = '{0, 0, 0};

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        check(!$isunknown(macro_clock[unit]), $sformatf("cycle %0d unit %0d: macro clock unknown", cycle, unit));
        check(macro_edges[unit] == int'(edge_expected[unit]),
              $sformatf("cycle %0d unit %0d: %0d macro clock edges, %0d expected",
                        cycle, unit, macro_edges[unit], edge_expected[unit]));
        if (edge_expected[unit]) clocked_cycles[unit]++;
        else gated_cycles[unit]++;
        if (data_known[unit]) begin
          check((rdata[unit] & width_mask(unit)) === expected_data[unit],
                $sformatf("cycle %0d unit %0d: read data %h, expected %h",
                          cycle, unit, rdata[unit], expected_data[unit]));
        end
      end
    end
    for (int unit = 0; unit < UNITS; unit++) macro_edges[unit] = 0;
  end

  // ---------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ---------------------------------------------------------------------------
  // Idle cycles carry random write, address and data, which must reach no
  // macro.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      request = '0;
      write   = 1'($urandom);
      address = 11'($urandom);
      wdata   = {$urandom, $urandom};
    end
  endtask

  task automatic access(input logic [UNITS-1:0] units, input bit write_access, input logic [10:0] word,
                        input logic [63:0] data);
    @(negedge clk);
    request = units;
    write   = write_access;
    address = word;
    wdata   = data;
  endtask

  task automatic bist_cycle(input bit read, input bit write_access, input logic [10:0] word, input bit data);
    @(negedge clk);
    bist.active   = 1'b1;
    bist.clear    = 1'b0;
    bist.read     = read;
    bist.write    = write_access;
    bist.address  = word;
    bist.data     = data;
    bist.check    = read;
    bist.expected = data;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  localparam logic [63:0] FIRST_WORD  = 64'hFEDC_BA98_7654_3210;
  localparam logic [63:0] SECOND_WORD = 64'h0123_4567_89AB_CDEF;

  logic [10:0] addresses [8] = '{11'h000, 11'h001, 11'h0FF, 11'h100, 11'h5A5, 11'h7FF, 11'h0A5, 11'h2A5};

  initial begin
    bist.clear = 1'b1;
    idle(3);
    bist.clear = 1'b0;
    checking   = 1'b1;

    // write, read back, and hold through idle cycles
    access('1, 1'b1, 11'h5A5, FIRST_WORD);
    idle(3);
    access('1, 1'b1, 11'h13C, SECOND_WORD);
    access('1, 1'b0, 11'h5A5, '0);
    idle(2);
    check(rdata[0] == FIRST_WORD, $sformatf("256x64 read %h", rdata[0]));
    check(rdata[1] == FIRST_WORD[33:0], $sformatf("256x34 read %h", rdata[1]));
    check(rdata[2] == FIRST_WORD[38:0], $sformatf("2048x39 read %h", rdata[2]));
    idle(8);
    check(rdata[0] == FIRST_WORD, "256x64 read data held while idle");
    check(rdata[1] == FIRST_WORD[33:0], "256x34 read data held while idle");
    check(rdata[2] == FIRST_WORD[38:0], "2048x39 read data held while idle");
    access('1, 1'b0, 11'h13C, '0);
    idle(4);
    check(rdata[0] == SECOND_WORD, $sformatf("256x64 second read %h", rdata[0]));
    check(rdata[1] == SECOND_WORD[33:0], $sformatf("256x34 second read %h", rdata[1]));
    check(rdata[2] == SECOND_WORD[38:0], $sformatf("2048x39 second read %h", rdata[2]));

    // one wrapper at a time
    for (int unit = 0; unit < UNITS; unit++) begin
      access(UNITS'(1) << unit, 1'b1, 11'h042, {$urandom, $urandom});
      idle(1);
      access(UNITS'(1) << unit, 1'b0, 11'h042, '0);
      access(UNITS'(1) << unit, 1'b0, 11'h5A5, '0);
      idle(3);
    end

    // random traffic on a few words, with aliases in the small macros
    repeat (3000) begin
      access(UNITS'($urandom_range(0, 7)) & UNITS'($urandom_range(0, 7)), 1'($urandom),
             addresses[$urandom_range(0, 7)], {$urandom, $urandom});
    end
    idle(4);

    // BIST with idle cycles in the run and functional requests held on,
    // which the collars must ignore
    request = '1;
    for (int word = 0; word < 8; word++) begin
      bist_cycle(1'b0, 1'b1, {word[2:0], word[2:0], 5'h15}, word[0]);
      bist_cycle(1'b0, 1'b0, 11'h000, 1'b0);
    end
    for (int word = 0; word < 8; word++) begin
      bist_cycle(1'b1, 1'b0, {word[2:0], word[2:0], 5'h15}, word[0]);
    end
    repeat (4) bist_cycle(1'b0, 1'b0, 11'h000, 1'b0);
    @(negedge clk);
    bist    = '0;
    request = '0;
    idle(8);
    check(bist_fail == '0, $sformatf("BIST fail flags %b after reads of the written words", bist_fail));

    for (int unit = 0; unit < UNITS; unit++) begin
      $display("unit %0d: macro clocked in %0d cycles and gated in %0d", unit, clocked_cycles[unit],
               gated_cycles[unit]);
      check(clocked_cycles[unit] > 0 && gated_cycles[unit] > 0, "a unit was never clocked or never gated");
    end

    if (errors == 0) begin
      $display("TEST PASS sch_sram_gate_tb");
    end else begin
      $display("TEST FAIL sch_sram_gate_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
