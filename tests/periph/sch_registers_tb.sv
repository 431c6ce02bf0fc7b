// =============================================================================
// sch_registers_tb.sv : APB registers, group table port and resets
// =============================================================================

module sch_registers_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import sch_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  localparam int CLK_HALF = 476;
  localparam int APB_HALF = 5000;

  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CLK_HALF * 1ps) clk = ~clk;
  always #(APB_HALF * 1ps) apb_clk = ~apb_clk;

  logic core_rst_n;

  sch_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .sync_rst_n (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------
  logic [11:0]                          paddr   = '0;
  logic                                 psel    = 1'b0;
  logic                                 penable = 1'b0;
  logic                                 pwrite  = 1'b0;
  logic [31:0]                          pwdata  = '0;
  logic [31:0]                          prdata;
  logic                                 pready;
  logic                                 pslverr;
  logic                                 init_done        = 1'b0;
  logic                                 bist_active      = 1'b0;
  logic [7:0]                           inflight_count   = 8'h2A;
  logic [12:0]                          free_slots       = 13'd4096;
  logic [7:0]                           link_queue_depth = '0;
  logic [15:0]                          bist_cycles      = 16'd20488;
  logic                                 enqueue          = 1'b0;
  logic                                 dequeue          = 1'b0;
  logic                                 parity_error     = 1'b0;
  logic                                 format_error     = 1'b0;
  logic                                 empty_group      = 1'b0;
  logic [NUM_PORTS-1:0]                 command_error    = '0;
  logic [NUM_PORTS-1:0]                 handle_error     = '0;
  logic [NUM_PORTS-1:0]                 state_error      = '0;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] port_group_mask;
  logic [NUM_PORTS-1:0][LIMIT_W-1:0]    port_limit;
  logic                                 gt_req;
  logic                                 gt_write;
  logic [7:0]                           gt_addr;
  logic [63:0]                          gt_wdata;
  logic                                 gt_ack;
  logic [63:0]                          gt_rdata;

  sch_registers u_registers (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .scan_mode         (1'b0),
    .apb_paddr         (paddr),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .init_done         (init_done),
    .bist_active       (bist_active),
    .inflight_count    (inflight_count),
    .free_slots        (free_slots),
    .link_queue_depth  (link_queue_depth),
    .bist_cycles       (bist_cycles),
    .enqueue           (enqueue),
    .dequeue           (dequeue),
    .parity_error      (parity_error),
    .format_error      (format_error),
    .empty_group_error (empty_group),
    .command_error     (command_error),
    .handle_error      (handle_error),
    .state_error       (state_error),
    .port_group_mask   (port_group_mask),
    .port_limit        (port_limit),
    .gt_req            (gt_req),
    .gt_write          (gt_write),
    .gt_addr           (gt_addr),
    .gt_wdata          (gt_wdata),
    .gt_ack            (gt_ack),
    .gt_rdata          (gt_rdata)
  );

  // ---------------------------------------------------------------------------
  // Group table behind the replicator, answering after a few cycles
  // ---------------------------------------------------------------------------
  logic [63:0] group_table [256];
  int          gt_delay    = 3;
  int          gt_count    = 0;

  initial begin
    for (int word = 0; word < 256; word++) begin
      group_table[word] = '0;
    end
  end

  always @(posedge clk) begin
    gt_ack <= 1'b0;
    if (!core_rst_n || bist_active || !gt_req || gt_ack) begin
      gt_count <= 0;
    end else if (gt_count < gt_delay) begin
      gt_count <= gt_count + 1;
    end else begin
      gt_ack   <= 1'b1;
      gt_count <= 0;
      gt_rdata <= group_table[gt_addr];
      if (gt_write) begin
        group_table[gt_addr] <= gt_wdata;
      end
    end
  end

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

  // Variable delays in whole picoseconds, never zero
  task automatic wait_ps(input int length);
    repeat (length / 100) #100ps;
    repeat (length % 100 + 1) #1ps;
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // An access that apb_rst_n interrupts is abandoned and reports aborted.
  task automatic apb_access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    aborted = 1'b0;
    waited  = 0;
    @(negedge apb_clk);
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = address;
    pwrite  = is_write;
    pwdata  = data;
    @(negedge apb_clk);
    penable = 1'b1;
    while (!pready && !aborted) begin
      @(negedge apb_clk);
      waited++;
      if (!apb_rst_n) begin
        aborted = 1'b1;
      end
      if (waited > 200) begin
        check(1'b0, $sformatf("APB access to %h hangs", address));
        aborted = 1'b1;
      end
    end
    read_data = prdata;
    error     = pslverr;
    if (!aborted) begin
      @(negedge apb_clk);
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    bit aborted;
    apb_access(1'b0, address, '0, read_data, error, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    bit          aborted;
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error, aborted);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] read_data;
    bit          error;
    apb_read(address, read_data, error);
    check(!error && read_data == value, $sformatf("%s: read %h error %b, expected %h", what, read_data, error, value));
  endtask

  task automatic expect_error(input bit is_write, input logic [11:0] address, input string what);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    apb_access(is_write, address, 32'hFFFF_FFFF, read_data, error, aborted);
    check(error && read_data == 0, $sformatf("%s: read %h error %b, expected error", what, read_data, error));
  endtask

  task automatic pulse(ref logic signal_bit);
    @(negedge clk);
    signal_bit = 1'b1;
    @(negedge clk);
    signal_bit = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Reset sweeps
  // ---------------------------------------------------------------------------
  localparam int CORE_RESET_CYCLES = 80;
  localparam int APB_RESET_CYCLES  = 8;

  int ended_with_error = 0;
  int completed        = 0;
  int abandoned        = 0;

  // A read of ID overlapped by a core reset starting offset ps after the
  // access. It must end, with the right data or with an error and 0.
  task automatic core_reset_sweep(input int offset, input bit with_group);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    fork
      begin
        apb_access(1'b0, with_group ? 12'h808 : 12'h000, '0, read_data, error, aborted);
      end
      begin
        wait_ps(offset);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        wait_ps(offset % 900);
        rst_n = 1'b1;
      end
    join
    if (error) begin
      ended_with_error++;
      check(read_data == 0, $sformatf("core reset at %0d: error with data %h", offset, read_data));
    end else begin
      completed++;
      check(read_data == (with_group ? 32'h0000_1111 : 32'h5C4D_0100),
            $sformatf("core reset at %0d: read %h", offset, read_data));
    end
    wait (rst_n);
    repeat (2) @(posedge clk);
    expect_read(12'h040, 32'h0008_FFFF, $sformatf("first access after core reset at %0d", offset));
  endtask

  task automatic apb_reset_sweep(input int offset);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    fork
      begin
        apb_access(1'b1, 12'h07C, 32'h0003_00F0, read_data, error, aborted);
      end
      begin
        wait_ps(offset);
        apb_rst_n = 1'b0;
        #1ps;
        check(!pready && !pslverr && prdata == 0, "APB outputs low at once in APB reset");
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        wait_ps(offset % 9000);
        apb_rst_n = 1'b1;
      end
    join
    abandoned += aborted;
    if (!aborted) begin
      check(!error, $sformatf("APB reset at %0d: completed with error", offset));
    end
    wait (apb_rst_n);
    expect_read(12'h000, 32'h5C4D_0100, $sformatf("first access after APB reset at %0d", offset));
  endtask

  // ---------------------------------------------------------------------------
  // No unknown control output once the resets have acted
  // ---------------------------------------------------------------------------
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_done) begin
      check(!$isunknown({pready, pslverr, prdata, gt_req, port_group_mask, port_limit}), "unknown control output");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [31:0] read_data;
  bit          error;

  initial begin
    repeat (100) @(posedge clk);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    reset_done = 1'b1;
    repeat (4) @(posedge apb_clk);

    // identifier, status and reset values
    expect_read(12'h000, 32'h5C4D_0100, "ID");
    expect_read(12'h004, 32'h0000_2A00, "STATUS before READY");
    init_done = 1'b1;
    expect_read(12'h004, 32'h0000_2A01, "STATUS");
    expect_read(12'h008, 32'h0000_1000, "FREE_SLOTS");
    expect_read(12'h084, 32'h0000_5008, "BIST_CYCLES");
    for (int port = 0; port < NUM_PORTS; port++) begin
      expect_read(12'(12'h040 + 4 * port), 32'h0008_FFFF, "PORT_CONFIG reset");
    end

    // unlisted addresses, and a write to a read-only register
    expect_error(1'b0, 12'h00C, "unlisted 0x00C");
    expect_error(1'b1, 12'h088, "unlisted 0x088");
    expect_error(1'b0, 12'h7FC, "unlisted 0x7FC");
    apb_write(12'h000, 32'h1234_5678, error);
    check(!error, "write to ID ends without error");
    expect_read(12'h000, 32'h5C4D_0100, "ID after write");
    expect_read(12'h003, 32'h5C4D_0100, "byte offset ignored");

    // port configuration
    apb_write(12'h044, 32'hFFF3_1234, error);
    check(!error, "PORT_CONFIG write");
    expect_read(12'h044, 32'h0003_1234, "PORT_CONFIG 1");
    check(port_group_mask[1] == 16'h1234 && port_limit[1] == 4'd3, "PORT_CONFIG 1 outputs");
    check(port_group_mask[0] == 16'hFFFF && port_limit[0] == 4'd8, "PORT_CONFIG 0 untouched");
    apb_write(12'h07C, 32'h0000_00F0, error);
    check(port_group_mask[15] == 16'h00F0 && port_limit[15] == 4'd0, "PORT_CONFIG 15 outputs");

    // counters
    repeat (3) pulse(enqueue);
    repeat (2) pulse(dequeue);
    pulse(parity_error);
    repeat (2) pulse(format_error);
    repeat (3) pulse(empty_group);
    @(negedge clk);
    command_error = 16'hFFFF;
    handle_error  = 16'h0101;
    state_error   = 16'h8000;
    @(negedge clk);
    command_error = '0;
    handle_error  = '0;
    state_error   = '0;
    expect_read(12'h010, 32'd3, "ENQUEUE_COUNT");
    expect_read(12'h014, 32'd2, "DEQUEUE_COUNT");
    expect_read(12'h020, 32'd1, "ERROR_PARITY");
    expect_read(12'h024, 32'd2, "ERROR_FORMAT");
    expect_read(12'h028, 32'd3, "ERROR_EMPTY_GROUP");
    expect_read(12'h02C, 32'd16, "ERROR_COMMAND");
    expect_read(12'h030, 32'd2, "ERROR_HANDLE");
    expect_read(12'h034, 32'd1, "ERROR_STATE");
    apb_write(12'h024, 32'd0, error);
    expect_read(12'h024, 32'd0, "ERROR_FORMAT cleared");
    expect_read(12'h020, 32'd1, "ERROR_PARITY kept");

    // saturation
    @(negedge clk);
    command_error = 16'hFFFF;
    repeat (4100) @(negedge clk);
    command_error = '0;
    expect_read(12'h02C, 32'h0000_FFFF, "ERROR_COMMAND saturates");

    // deepest link queue
    @(negedge clk);
    link_queue_depth = 8'd9;
    @(negedge clk);
    link_queue_depth = 8'd4;
    expect_read(12'h080, 32'd9, "LINK_QUEUE_MAX");
    apb_write(12'h080, 32'd0, error);
    expect_read(12'h080, 32'd4, "LINK_QUEUE_MAX after clear");

    // group table: staged write, whole-word read, staged high half
    apb_write(12'h808, 32'h0000_1111, error);
    check(!error && group_table[1] == 0, "low half staged only");
    apb_write(12'h80C, 32'h2222_0000, error);
    check(!error && group_table[1] == 64'h2222_0000_0000_1111, "whole word written");
    group_table[2] = 64'hAAAA_BBBB_CCCC_DDDD;
    expect_read(12'h810, 32'hCCCC_DDDD, "group table low half");
    group_table[2] = 64'h0;
    expect_read(12'h814, 32'hAAAA_BBBB, "group table staged high half");
    expect_read(12'h80C, 32'h2222_0000, "group table high half of another word");
    gt_delay = 40;
    expect_read(12'h808, 32'h0000_1111, "slow group table");
    gt_delay = 3;

    // staged high half kept through table writes and other high reads
    apb_write(12'h818, 32'h3333_0000, error);
    apb_write(12'h81C, 32'h4444_0000, error);
    expect_read(12'h818, 32'h3333_0000, "group table low half before a rewrite");
    apb_write(12'h818, 32'h5555_0000, error);
    apb_write(12'h81C, 32'h6666_0000, error);
    check(!error && group_table[3] == 64'h6666_0000_5555_0000, "word rewritten after its low read");
    expect_read(12'h81C, 32'h4444_0000, "staged high half after a rewrite of the word");
    expect_read(12'h80C, 32'h2222_0000, "high half of an unstaged word");
    expect_read(12'h81C, 32'h4444_0000, "staged high half after a high read of another word");
    expect_read(12'h808, 32'h0000_1111, "low half of another word");
    expect_read(12'h81C, 32'h6666_0000, "high half once another word is staged");

    // group table while BIST runs, and BIST starting during an access
    bist_active = 1'b1;
    expect_error(1'b0, 12'h808, "group table during BIST");
    expect_read(12'h000, 32'h5C4D_0100, "ID during BIST");
    bist_active = 1'b0;
    gt_delay = 1000;
    fork
      expect_error(1'b0, 12'h818, "BIST start during group table access");
      begin
        repeat (40) @(posedge clk);
        bist_active = 1'b1;
        repeat (10) @(posedge clk);
        bist_active = 1'b0;
      end
    join
    gt_delay = 3;

    // accesses during the core reset
    rst_n = 1'b0;
    expect_error(1'b0, 12'h000, "read in core reset");
    expect_error(1'b1, 12'h044, "write in core reset");
    expect_error(1'b1, 12'h80C, "group table in core reset");
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    expect_read(12'h044, 32'h0008_FFFF, "PORT_CONFIG after core reset");
    expect_read(12'h020, 32'd0, "ERROR_PARITY after core reset");
    apb_write(12'h808, 32'h0000_1111, error);

    // each reset alone, in every phase of the handshake
    for (int offset = 0; offset < 120_000; offset += 1_300) begin
      core_reset_sweep(offset, 1'b0);
    end
    for (int offset = 0; offset < 120_000; offset += 2_900) begin
      core_reset_sweep(offset, 1'b1);
    end
    $display("core reset sweep: %0d accesses ended with an error, %0d completed", ended_with_error, completed);
    for (int offset = 0; offset < 120_000; offset += 1_300) begin
      apb_reset_sweep(offset);
    end
    $display("APB reset sweep: %0d accesses abandoned", abandoned);

    // both resets together
    for (int offset = 0; offset < 60_000; offset += 3_700) begin
      fork
        begin
          logic [31:0] unused_data;
          bit          unused_error;
          bit          aborted;
          apb_access(1'b0, 12'h000, '0, unused_data, unused_error, aborted);
        end
        begin
          wait_ps(offset);
          rst_n     = 1'b0;
          apb_rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          apb_rst_n = 1'b1;
          wait_ps(offset % 5000);
          rst_n = 1'b1;
        end
      join
      wait (rst_n);
      repeat (2) @(posedge clk);
      expect_read(12'h000, 32'h5C4D_0100, $sformatf("access after both resets at %0d", offset));
    end

    if (errors == 0) begin
      $display("TEST PASS sch_registers_tb");
    end else begin
      $display("TEST FAIL sch_registers_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
