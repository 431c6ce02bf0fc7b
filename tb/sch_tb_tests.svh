// =============================================================================
// sch_tb_tests.svh : test sequences of the top-level testbench
// =============================================================================

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic start_block();
    power_on_reset();
    wait_init();
    check_status_ready();
  endtask

  task automatic plain_traffic(int words, int switch_per_mille);
    set_holds(20, 80);
    set_switching(switch_per_mille, 100);
    for (int i = 0; i < words; i++) generate_word();
  endtask

  // Groups 1 to count with random members, used by the generator
  task automatic random_groups(int count, int fewest, int most);
    for (int g = 1; g <= count; g++) begin
      write_group(g, random_group_word(rand_range(fewest, most)));
      gen_mcast_groups[g - 1] = 8'(g);
    end
    gen_mcast_group_count = count;
  endtask

  // A tag whose ordered list is in the range given
  function automatic logic [31:0] tag_in_lists(int low, int high);
    logic [31:0] tag;
    do tag = rand32(); while (int'(list_hash(tag)) < low || int'(list_hash(tag)) > high);
    return tag;
  endfunction

  // ===========================================================================
  // Sustained workload
  // ===========================================================================
  task automatic test_workload();
    real ratio;
    real enq;
    real deq;
    real hold_mean;
    real inflight_sum;
    int  inflight_samples;
    real latency;
    logic [31:0] data;
    int  window;

    // the window of the specification is 3.5 to 3.8, and its low end leaves
    // the block the most room for its own latency
    ratio = 3.55;
    void'($value$plusargs("hold_ratio=%f", ratio));
    window = 8000;
    void'($value$plusargs("window=%d", window));
    max_cycles = window + 60000;

    start_block();
    set_all_ports(16'hFFFF, 15);
    random_groups(12, 2, 16);
    make_atomic_tags(32, 32'hA700_0000);
    make_hot_tags(64);

    hold_target = int'(ratio * real'(NH));
    hold_spread = hold_target / 10;
    adaptive_hold = 1'b1;
    set_switching(500, 0);
    for (int port = 0; port < NP; port++) begin
      lead_min[port] = 16;
      lead_max[port] = 40;
    end
    gen_mcast_pm = 60;
    gen_untagged_pm = 100;
    gen_atomic_pm = 20;
    gen_hot_pm = 500;
    gen_enable = 1'b1;

    wait_cycles(2500);
    start_window(window);
    inflight_sum = 0.0;
    inflight_samples = 0;
    while (cycle < window_end) begin
      reg_read(REG_STATUS, data);
      inflight_sum += real'(data[15:8]);
      inflight_samples++;
      wait_cycles(200);
    end
    window_on = 1'b0;
    enq = enqueue_cycles();
    deq = dequeue_cycles();
    reg_read(REG_LINK_QUEUE, data);
    $display("bench: deepest link request queue (LINK_QUEUE_MAX) %0d", data[7:0]);

    drain(40000);
    hold_mean = hold_count > 0 ? real'(hold_sum) / real'(hold_count) : 0.0;
    latency = inflight_sum / real'(inflight_samples) * deq - hold_mean;
    $display("bench: window %0d cycles, %0d enqueues, %0d first deliveries, %0d holds measured",
             window, window_enqueues, window_dequeues, hold_count);
    $display("bench: mean hold %0.1f cycles, mean in-flight entries %0.1f, block latency %0.1f cycles",
             hold_mean, inflight_sum / real'(inflight_samples), latency);
    $display("FIGURE enqueue_cycles %0.3f", enq);
    $display("FIGURE dequeue_cycles %0.3f", deq);
    $display("FIGURE hold_ratio %0.3f", hold_mean / real'(NH));
    check_counters();
  endtask

  // ===========================================================================
  // BIST through the TAP, then traffic without a core reset
  // ===========================================================================
  task automatic bist_run(output logic [25:0] status, output int cycles_seen);
    logic [3:0]  captured;
    logic [63:0] data_out;
    int start;
    int timeout;

    tap.shift_ir(IR_BIST, captured);
    if (captured != 4'b0001) fail($sformatf("IR capture %b, expected 0001", captured));
    tap.shift_dr(BIST_DR_W, 64'd1, data_out);
    start = cycle;

    // the core goes quiet once the start has crossed
    while (ing_ready === 1'b1) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail("BIST start did not stop ingress within 400 cycles");
        break;
      end
    end
    in_init = 1'b1;
    bist_quiet = 1'b1;

    timeout = 0;
    forever begin
      wait_cycles(1500);
      tap.shift_dr(BIST_DR_W, 64'd0, data_out);
      if (data_out[0]) break;
      if (!data_out[1]) fail($sformatf("BIST register reads %h during the run, BUSY expected", data_out[25:0]));
      timeout++;
      if (timeout > 20) begin
        fail("BIST did not finish");
        break;
      end
    end
    status = data_out[25:0];
    cycles_seen = (in_init ? cycle : ready_cycle) - start;
    if (in_init) begin
      bist_quiet = 1'b0;
      release_cycle = cycle;
    end
  endtask

  task automatic test_bist();
    logic [25:0] status;
    logic [3:0]  captured;
    logic [63:0] data_out;
    logic [31:0] data;
    logic [31:0] count_enq;
    logic [31:0] count_deq;
    int cycles_seen;
    int start;

    max_cycles = 90000;
    start_block();
    set_all_ports(16'hFFFF, 8);
    random_groups(4, 2, 6);
    make_atomic_tags(8, 32'hB100_0000);
    plain_traffic(100, 400);
    drain(20000);
    check_counters();
    reg_write(REG_PORT_CONFIG + 12'd8, 32'h0005_1234);
    port_mask[2] = 16'h1234;
    port_limit[2] = 5;
    settle_ports();

    // register before any run
    tap.shift_ir(IR_BIST, captured);
    tap.shift_dr(BIST_DR_W, 64'd0, data_out);
    if (data_out[25:0] != 26'd0) fail($sformatf("BIST register reads %h before any run", data_out[25:0]));

    // run, with a TAP reset in the middle that must not stop it
    tap.shift_dr(BIST_DR_W, 64'd1, data_out);
    start = cycle;
    while (ing_ready === 1'b1 && cycle - start < 400) @(posedge clk);
    if (ing_ready === 1'b1) fail("BIST start did not stop ingress within 400 cycles");
    in_init = 1'b1;
    bist_quiet = 1'b1;
    wait_cycles(200);
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("STATUS reads %h during BIST, BIST_ACTIVE expected", data));

    // the group table answers with an error while BIST owns it
    begin
      bit error;
      bit aborted;
      apb.access(1'b0, REG_GROUP_TABLE + 12'd8, 32'd0, data, error, aborted);
      if (!error || data != 32'd0) fail($sformatf("group table read during BIST: pslverr %b prdata %h, expected 1 and 0", error, data));
      apb.access(1'b1, REG_GROUP_TABLE + 12'd12, 32'h8000_0000, data, error, aborted);
      if (!error) fail("group table write during BIST ended without pslverr");
      reg_expect(REG_PORT_CONFIG + 12'd8, 32'h0005_1234, 32'hFFFF_FFFF, "PORT_CONFIG 2 during BIST");
    end
    tap_reset(TAP_RESET_CYCLES);
    tap.idle(1);
    tap.shift_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after TAP reset during BIST reads %h", data_out[31:0]));
    tap.shift_ir(IR_BIST, captured);
    tap.shift_dr(BIST_DR_W, 64'd1, data_out);
    if (data_out[1:0] != 2'b10) fail($sformatf("BIST register reads %h during the run, BUSY alone expected", data_out[25:0]));
    forever begin
      wait_cycles(1500);
      tap.shift_dr(BIST_DR_W, 64'd0, data_out);
      if (data_out[0] || cycle - start > 30000) break;
    end
    status = data_out[25:0];
    cycles_seen = (in_init ? cycle : ready_cycle) - start;
    if (in_init) begin
      bist_quiet = 1'b0;
      release_cycle = cycle;
    end

    if (!status[0]) fail("BIST not done after 30,000 cycles");
    if (status[1]) fail("BIST register shows BUSY with DONE");
    if (status[25:2] != 24'd0) fail($sformatf("BIST fail flags %h, all 24 macros should pass", status[25:2]));
    else $display("bench: BIST 24 of 24 macros pass");
    wait_init();
    check_status_ready();
    reg_read(REG_BIST_CYCLES, data);
    if (data[15:0] < 16'd20480) fail($sformatf("BIST_CYCLES %0d is shorter than March C- over 2,048 words", data[15:0]));
    if (int'(data[15:0]) > cycles_seen) fail($sformatf("BIST_CYCLES %0d is longer than the quiet time seen at the pins (%0d)", data[15:0], cycles_seen));
    $display("bench: BIST start to ready at the pins %0d cycles, including crossing and initialization", cycles_seen);
    $display("FIGURE bist_cycles %0d", data[15:0]);

    // registers keep their values, the group table is cleared
    reg_expect(REG_PORT_CONFIG + 12'd8, 32'h0005_1234, 32'hFFFF_FFFF, "PORT_CONFIG 2 after BIST");
    for (int g = 1; g <= 4; g++) begin
      reg_expect(REG_GROUP_TABLE + 12'(8 * g), 32'd0, 32'hFFFF_FFFF, "GROUP_TABLE low after BIST");
      reg_expect(REG_GROUP_TABLE + 12'(8 * g + 4), 32'd0, 32'hFFFF_FFFF, "GROUP_TABLE high after BIST");
    end
    check_counters();

    // traffic without a core reset
    set_all_ports(16'hFFFF, 8);
    settle_ports();
    random_groups(4, 2, 8);
    gen_mcast_pm = 100;
    gen_untagged_pm = 100;
    gen_atomic_pm = 50;
    plain_traffic(250, 400);
    drain(30000);
    check_counters();
  endtask

  // BIST with macro models forced wrong: exactly those macros fail
  task automatic test_bist_fault();
    logic [25:0] status;
    logic [23:0] expected;
    int macro;
    int cycles_seen;
    max_cycles = 60000;
    // The macro models take +sram_fault=TEXT (part of the instance path). The
    // bench takes the number of the macro that the text names, or the mask of
    // the macros when the text names several.
    expected = '0;
    macro = -1;
    if ($value$plusargs("fault_mask=%h", expected)) begin
      if (expected == '0) fail("bist_fault with +fault_mask=0 forces no macro");
    end else if ($value$plusargs("fault_macro=%d", macro) && macro >= 0 && macro <= 23) begin
      expected = 24'(1) << macro;
    end else begin
      fail("bist_fault needs +fault_macro=N with a macro number 0 to 23, or +fault_mask=HEX");
      return;
    end
    start_block();
    bist_run(status, cycles_seen);
    if (!status[0]) fail("BIST not done");
    if (status[25:2] != expected) begin
      fail($sformatf("BIST fail flags %h, expected %h", status[25:2], expected));
    end else begin
      $display("bench: BIST fail flags %h, as forced", expected);
    end
    wait_init();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic traffic_on();
    set_holds(20, 120);
    set_switching(400, 100);
    gen_mcast_pm = 80;
    gen_untagged_pm = 100;
    gen_atomic_pm = 30;
    gen_enable = 1'b1;
  endtask

  // The first access after a core reset may still see the reset, the second may not
  task automatic read_after_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    apb.access(1'b0, REG_ID, 32'd0, data, error, aborted);
    if (aborted) fail("APB access after core reset aborted");
    else if (error && data != 32'd0) fail($sformatf("APB error response after core reset carries prdata %h", data));
    else if (!error && data != ID_VALUE) fail($sformatf("ID reads %h in the first access after core reset", data));
    apb.access(1'b0, REG_ID, 32'd0, data, error, aborted);
    if (error || data != ID_VALUE) fail($sformatf("ID reads %h (error %b) in the second access after core reset", data, error));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [3:0]  captured;
    logic [63:0] data_out;
    bit error;
    bit aborted;
    int access_cycles;

    max_cycles = 160000;
    start_block();
    set_all_ports(16'hFFFF, 8);
    random_groups(4, 2, 6);
    make_atomic_tags(8, 32'hC300_0000);

    // ---------------------------------------------------------------------------
    // Core reset alone, long, in mid-traffic
    // ---------------------------------------------------------------------------
    traffic_on();
    wait_cycles(800);
    fork
      core_reset(400);
      begin
        wait_cycles(60);
        apb.access(1'b0, REG_ID, 32'd0, data, error, aborted);
        if (!error || data != 32'd0) fail($sformatf("APB read during core reset: pslverr %b prdata %h, expected 1 and 0", error, data));
        apb.access(1'b1, REG_PORT_CONFIG, 32'h0001_0001, data, error, aborted);
        if (!error) fail("APB write during core reset ended without pslverr");
        tap.shift_ir(IR_IDCODE, captured);
        tap.shift_dr(32, 64'd0, data_out);
        if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h during core reset", data_out[31:0]));
      end
    join
    read_after_core_reset();
    wait_init();
    check_status_ready();
    reg_expect(REG_PORT_CONFIG, PORT_CONFIG_RESET, 32'hFFFF_FFFF, "PORT_CONFIG 0 after core reset");
    set_all_ports(16'hFFFF, 8);
    wait_cycles(800);

    // ---------------------------------------------------------------------------
    // Core reset alone at its minimum length, in mid-traffic
    // ---------------------------------------------------------------------------
    core_reset(CORE_RESET_CYCLES);
    read_after_core_reset();
    wait_init();
    set_all_ports(16'hFFFF, 8);
    wait_cycles(800);

    // ---------------------------------------------------------------------------
    // APB reset alone during an access, and an access right after it
    // ---------------------------------------------------------------------------
    fork
      apb.access(1'b0, REG_ENQUEUE_COUNT, 32'd0, data, error, aborted);
      begin
        repeat (2) @(posedge apb_clk);
        apb_reset(APB_RESET_CYCLES);
      end
    join
    apb.access(1'b0, REG_ID, 32'd0, data, error, aborted);
    if (error || aborted || data != ID_VALUE) fail($sformatf("ID reads %h (error %b) right after an APB reset", data, error));

    // ---------------------------------------------------------------------------
    // TAP reset alone during a scan, and a scan right after it
    // ---------------------------------------------------------------------------
    tap.shift_ir(IR_BYPASS, captured);
    fork
      tap.shift_dr(32, 64'hFFFF_FFFF, data_out);
      begin
        repeat (6) @(negedge tck);
        tap.abort = 1'b1;
        tap_reset(TAP_RESET_CYCLES);
        tap.abort = 1'b0;
      end
    join
    tap.idle(1);
    tap.shift_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h right after a TAP reset", data_out[31:0]));

    // ---------------------------------------------------------------------------
    // All three together at their minimum lengths, in mid-traffic
    // ---------------------------------------------------------------------------
    fork
      core_reset(CORE_RESET_CYCLES);
      apb_reset(APB_RESET_CYCLES);
      tap_reset(TAP_RESET_CYCLES);
    join
    read_after_core_reset();
    tap.idle(1);
    tap.shift_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h after all resets", data_out[31:0]));
    wait_init();
    set_all_ports(16'hFFFF, 8);
    wait_cycles(1000);
    drain(20000);
    check_counters();

    // ---------------------------------------------------------------------------
    // Core reset in each APB cycle of an access
    // ---------------------------------------------------------------------------
    access_cycles = 0;
    fork
      apb.access(1'b0, REG_ID, 32'd0, data, error, aborted);
      begin
        @(posedge apb_clk);
        while (apb_psel !== 1'b1) @(posedge apb_clk);
        while (apb_psel === 1'b1) begin
          @(posedge apb_clk);
          access_cycles++;
        end
      end
    join
    for (int k = 0; k <= access_cycles + 1; k++) begin
      fork
        begin
          apb.access(1'b0, REG_ID, 32'd0, data, error, aborted);
          if (aborted) fail($sformatf("APB access with core reset at APB cycle %0d did not end", k));
          else if (error && data != 32'd0) fail($sformatf("APB error response with prdata %h (core reset at APB cycle %0d)", data, k));
          else if (!error && data != ID_VALUE) fail($sformatf("ID reads %h with core reset at APB cycle %0d", data, k));
        end
        begin
          @(posedge apb_clk);
          repeat (k) @(posedge apb_clk);
          core_reset(CORE_RESET_CYCLES);
        end
      join
    end
    wait_init();
    read_after_core_reset();

    // ---------------------------------------------------------------------------
    // APB reset in each APB cycle of an access
    // ---------------------------------------------------------------------------
    for (int k = 0; k <= access_cycles + 1; k++) begin
      fork
        apb.access(1'b0, REG_STATUS, 32'd0, data, error, aborted);
        begin
          @(posedge apb_clk);
          repeat (k) @(posedge apb_clk);
          apb_reset(APB_RESET_CYCLES);
        end
      join
      apb.access(1'b0, REG_ID, 32'd0, data, error, aborted);
      if (error || aborted || data != ID_VALUE) fail($sformatf("ID reads %h (error %b) after APB reset at APB cycle %0d", data, error, k));
    end

    // ---------------------------------------------------------------------------
    // Core reset in each TCK cycle around the capture and the update of a BIST
    // register scan, where the register crosses between the clocks
    // ---------------------------------------------------------------------------
    tap.shift_ir(IR_BIST, captured);
    for (int k = 0; k < BIST_DR_W + 8; k++) begin
      if (k == 8) k = BIST_DR_W;
      fork
        begin
          tap.shift_dr(BIST_DR_W, 64'd0, data_out);
          if (data_out[25:2] != 24'd0 || data_out[1] != 1'b0) begin
            fail($sformatf("BIST register reads %h with core reset at TCK cycle %0d", data_out[25:0], k));
          end
        end
        begin
          repeat (k + 1) @(negedge tck);
          core_reset(CORE_RESET_CYCLES);
        end
      join
    end

    // a START written while the core is in reset is ignored
    fork
      core_reset(2000);
      begin
        wait_cycles(100);
        tap.shift_dr(BIST_DR_W, 64'd1, data_out);
        if (data_out[25:0] != 26'd0) fail($sformatf("BIST register captures %h while the core is in reset", data_out[25:0]));
      end
    join
    wait_init();
    reg_read(REG_STATUS, data);
    if (data[1]) fail("BIST started by a START written during core reset");

    // ---------------------------------------------------------------------------
    // TAP reset in each TCK cycle of an instruction scan and the start of a data scan
    // ---------------------------------------------------------------------------
    for (int k = 0; k < 11; k++) begin
      fork
        begin
          tap.shift_ir(IR_BYPASS, captured);
          tap.shift_dr(8, 64'd0, data_out);
        end
        begin
          repeat (k + 1) @(negedge tck);
          tap.abort = 1'b1;
          tap_reset(TAP_RESET_CYCLES);
        end
      join
      tap.abort = 1'b0;
      tap.idle(1);
      tap.shift_dr(32, 64'd0, data_out);
      if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h after TAP reset at TCK cycle %0d", data_out[31:0], k));
    end

    // ---------------------------------------------------------------------------
    // Core reset in scan mode with shift off, taken from the pin
    // ---------------------------------------------------------------------------
    // Every port holds what it gets and more work queues behind the full
    // in-flight table, so that a core that missed the reset is seen in the
    // counters, in STATUS and in deliveries of work from before it.
    for (int p = 0; p < NP; p++) manual[p] = 1'b1;
    for (int i = 0; i < NH + 8; i++) send(new_descriptor(rand32(), TAG_ORDERED, 4'(i)), 8'd0);
    ing_queue.push_back(make_ingress(new_descriptor(rand32(), TAG_ORDERED, 4'd0), 8'd0) ^ {1'b1, 79'd0});
    wait_ingress_empty(4000);
    wait_cycles(100);
    reg_expect(REG_STATUS, {16'd0, 8'(NH), 8'h01}, 32'h0000_FF03, "STATUS with the in-flight table full");
    scan_mode = 1'b1;
    wait_cycles(4);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(4);
    scan_mode = 1'b0;
    for (int p = 0; p < NP; p++) manual[p] = 1'b0;
    wait_init();
    reg_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS after a core reset in scan mode");
    reg_expect(REG_FREE_SLOTS, 32'd4096, 32'hFFFF_FFFF, "FREE_SLOTS after a core reset in scan mode");
    reg_expect(REG_ENQUEUE_COUNT, 32'd0, 32'hFFFF_FFFF, "ENQUEUE_COUNT after a core reset in scan mode");
    reg_expect(REG_DEQUEUE_COUNT, 32'd0, 32'hFFFF_FFFF, "DEQUEUE_COUNT after a core reset in scan mode");
    reg_expect(REG_ERROR_BASE, 32'd0, 32'hFFFF_FFFF, "ERROR_PARITY after a core reset in scan mode");
    wait_cycles(200);
    check_counters();

    // ---------------------------------------------------------------------------
    // Traffic after it all
    // ---------------------------------------------------------------------------
    set_all_ports(16'hFFFF, 8);
    random_groups(4, 2, 6);
    plain_traffic(300, 300);
    drain(20000);
    check_counters();
  endtask

  // ===========================================================================
  // Register map and TAP
  // ===========================================================================
  task automatic expect_slverr(logic [11:0] address, bit write);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb.access(write, address, 32'hFFFF_FFFF, data, error, aborted);
    if (!error) fail($sformatf("%s of unmapped address 0x%03h ended without pslverr", write ? "write" : "read", address));
    if (!write && data != 32'd0) fail($sformatf("read of unmapped address 0x%03h returns prdata %h", address, data));
  endtask

  task automatic test_registers_tap();
    logic [31:0] data;
    logic [3:0]  captured;
    logic [63:0] data_out;
    logic [11:0] read_only [6];
    logic [11:0] unmapped [8];
    logic [31:0] patterns [4];
    logic [47:0] word;
    int sent;

    max_cycles = 150000;

    // STATUS during initialization, ID at once
    power_on_reset();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during initialization");
    reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS during initialization");
    if (!in_init) fail("initialization finished before two APB accesses");
    wait_init();
    check_status_ready();

    // reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS");
    reg_expect(REG_FREE_SLOTS, 32'd4096, 32'hFFFF_FFFF, "FREE_SLOTS");
    reg_expect(REG_ENQUEUE_COUNT, 32'd0, 32'hFFFF_FFFF, "ENQUEUE_COUNT");
    reg_expect(REG_DEQUEUE_COUNT, 32'd0, 32'hFFFF_FFFF, "DEQUEUE_COUNT");
    for (int i = 0; i < NUM_ERRORS; i++) reg_expect(REG_ERROR_BASE + 12'(4 * i), 32'd0, 32'hFFFF_FFFF, "error counter");
    for (int p = 0; p < NP; p++) reg_expect(REG_PORT_CONFIG + 12'(4 * p), PORT_CONFIG_RESET, 32'hFFFF_FFFF, "PORT_CONFIG");
    reg_expect(REG_LINK_QUEUE, 32'd0, 32'hFFFF_FFFF, "LINK_QUEUE_MAX");
    reg_expect(REG_BIST_CYCLES, 32'd0, 32'hFFFF_FFFF, "BIST_CYCLES");

    // low address bits are ignored
    reg_expect(12'h001, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x001");
    reg_expect(12'h002, ID_VALUE, 32'hFFFF_FFFF, "ID at 0x002");
    reg_expect(12'h00B, 32'd4096, 32'hFFFF_FFFF, "FREE_SLOTS at 0x00B");

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_FREE_SLOTS, REG_ENQUEUE_COUNT, REG_DEQUEUE_COUNT, REG_BIST_CYCLES};
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    reg_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS after write");
    reg_expect(REG_FREE_SLOTS, 32'd4096, 32'hFFFF_FFFF, "FREE_SLOTS after write");
    reg_expect(REG_ENQUEUE_COUNT, 32'd0, 32'hFFFF_FFFF, "ENQUEUE_COUNT after write");
    reg_expect(REG_DEQUEUE_COUNT, 32'd0, 32'hFFFF_FFFF, "DEQUEUE_COUNT after write");
    reg_expect(REG_BIST_CYCLES, 32'd0, 32'hFFFF_FFFF, "BIST_CYCLES after write");

    // unmapped addresses
    unmapped = '{12'h00C, 12'h01C, 12'h038, 12'h088, 12'h0FC, 12'h100, 12'h400, 12'h7FC};
    foreach (unmapped[i]) begin
      expect_slverr(unmapped[i], 1'b0);
      expect_slverr(unmapped[i], 1'b1);
    end
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after unmapped accesses");

    // port configuration bits
    patterns = '{32'hFFFF_FFFF, 32'h000A_5A5A, 32'h0005_A5A5, 32'h0000_0000};
    for (int p = 0; p < NP; p++) begin
      foreach (patterns[i]) begin
        if ((p + i) % 4 == 0 || (i == 3 && p % 2 == 0)) begin
          reg_write(REG_PORT_CONFIG + 12'(4 * p), patterns[i] ^ {12'd0, 4'(p), 16'(p * 16'h1111)});
          reg_expect(REG_PORT_CONFIG + 12'(4 * p), (patterns[i] ^ {12'd0, 4'(p), 16'(p * 16'h1111)}) & 32'h000F_FFFF,
                     32'hFFFF_FFFF, "PORT_CONFIG pattern");
        end
      end
    end
    for (int p = 0; p < NP; p++) begin
      port_mask[p] = 16'(p * 16'h1111);
      port_limit[p] = p;
    end
    set_all_ports(16'hFFFF, 8);
    settle_ports();

    // group table halves, staging and retention through a core reset
    write_group(5, 64'h8123_4567_89AB_CDEF);
    write_group(6, 64'h0FED_CBA9_8765_4321);
    reg_expect(REG_GROUP_TABLE + 12'd40, 32'h89AB_CDEF, 32'hFFFF_FFFF, "GROUP_TABLE 5 low");
    reg_expect(REG_GROUP_TABLE + 12'd44, 32'h8123_4567, 32'hFFFF_FFFF, "GROUP_TABLE 5 high");
    reg_write(REG_GROUP_TABLE + 12'd40, 32'h1111_2222);
    reg_expect(REG_GROUP_TABLE + 12'd40, 32'h89AB_CDEF, 32'hFFFF_FFFF, "GROUP_TABLE 5 low before the high write");
    reg_expect(REG_GROUP_TABLE + 12'd44, 32'h8123_4567, 32'hFFFF_FFFF, "GROUP_TABLE 5 high before the high write");
    reg_write(REG_GROUP_TABLE + 12'd40, 32'h3333_4444);
    reg_write(REG_GROUP_TABLE + 12'd44, 32'h5555_6666);
    group_word[5] = 64'h5555_6666_3333_4444;
    reg_expect(REG_GROUP_TABLE + 12'd48, 32'h8765_4321, 32'hFFFF_FFFF, "GROUP_TABLE 6 low");
    reg_expect(REG_GROUP_TABLE + 12'd52, 32'h0FED_CBA9, 32'hFFFF_FFFF, "GROUP_TABLE 6 high");
    reg_expect(REG_GROUP_TABLE + 12'd40, 32'h3333_4444, 32'hFFFF_FFFF, "GROUP_TABLE 5 low after rewrite");
    reg_expect(REG_GROUP_TABLE + 12'd44, 32'h5555_6666, 32'hFFFF_FFFF, "GROUP_TABLE 5 high after rewrite");
    write_group(255, 64'hF0E1_D2C3_B4A5_9687);
    reg_expect(12'hFF8, 32'hB4A5_9687, 32'hFFFF_FFFF, "GROUP_TABLE 255 low");
    reg_expect(12'hFFC, 32'hF0E1_D2C3, 32'hFFFF_FFFF, "GROUP_TABLE 255 high");
    core_reset(CORE_RESET_CYCLES);
    wait_init();
    reg_expect(REG_GROUP_TABLE + 12'd48, 32'h8765_4321, 32'hFFFF_FFFF, "GROUP_TABLE 6 low after core reset");
    reg_expect(REG_GROUP_TABLE + 12'd52, 32'h0FED_CBA9, 32'hFFFF_FFFF, "GROUP_TABLE 6 high after core reset");

    // a high write with no low write since the core reset takes a low half of zeros
    reg_write(REG_GROUP_TABLE + 12'd60, 32'hC3C3_3C3C);
    group_word[7] = 64'hC3C3_3C3C_0000_0000;
    group_known[7] = 1'b1;
    reg_expect(REG_GROUP_TABLE + 12'd56, 32'h0000_0000, 32'hFFFF_FFFF, "GROUP_TABLE 7 low, staged half cleared by the core reset");
    reg_expect(REG_GROUP_TABLE + 12'd60, 32'hC3C3_3C3C, 32'hFFFF_FFFF, "GROUP_TABLE 7 high after a high write alone");
    set_all_ports(16'hFFFF, 8);
    settle_ports();

    // counters count, clear on write and saturate
    for (int i = 0; i < 5; i++) begin
      send(new_descriptor(rand32(), TAG_ORDERED, 4'd3), 8'd0);
    end
    for (int i = 0; i < 3; i++) begin
      logic [63:0] bad;
      bad = new_descriptor(rand32(), TAG_GRANT, 4'd1);
      ing_queue.push_back(make_ingress(bad, 8'd0));
    end
    ing_queue[0][79] ^= 1'b1;
    set_holds(10, 20);
    wait_ingress_empty(2000);
    drain(5000);
    check_counters();
    reg_write(REG_ERROR_BASE, 32'h1234);
    exp_error[ERR_PARITY] = 0;
    reg_expect(REG_ERROR_BASE, 32'd0, 32'hFFFF_FFFF, "ERROR_PARITY after write");
    reg_expect(REG_ERROR_BASE + 12'd4, 32'd3, 32'hFFFF_FFFF, "ERROR_FORMAT beside a cleared counter");

    sent = 0;
    while (sent < 65600) begin
      for (int p = 0; p < NP; p++) begin
        if (cq_count[p] < 8) begin
          word = make_command(CMD_COMPLETE, 8'(sent), 2'b00, 32'(sent));
          word[44 + (sent % 4)] ^= 1'b1;
          void'(push_command(p, word));
          sent++;
        end
      end
      @(posedge clk);
    end
    wait_commands_sent(70000);
    wait_cycles(50);
    reg_expect(REG_ERROR_BASE + 12'd12, 32'h0000_FFFF, 32'hFFFF_FFFF, "ERROR_COMMAND saturated");
    reg_write(REG_ERROR_BASE + 12'd12, 32'd0);
    exp_error[ERR_COMMAND] = 0;
    reg_expect(REG_ERROR_BASE + 12'd12, 32'd0, 32'hFFFF_FFFF, "ERROR_COMMAND after write");

    // link queue maximum clears on write
    plain_traffic(200, 300);
    drain(10000);
    reg_read(REG_LINK_QUEUE, data);
    if (data[31:8] != 24'd0) fail($sformatf("LINK_QUEUE_MAX reads %h, bits 31:8 should be 0", data));
    if (data[7:0] == 8'd0) fail("LINK_QUEUE_MAX still 0 after traffic");
    reg_write(REG_LINK_QUEUE, 32'hFF);
    reg_expect(REG_LINK_QUEUE, 32'd0, 32'hFFFF_FFFF, "LINK_QUEUE_MAX after write");
    check_counters();

    // TAP: IDCODE after reset, instruction capture, BYPASS and unknown codes
    tap.reset_by_tms();
    tap.shift_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after Test-Logic-Reset reads %h", data_out[31:0]));
    tap.shift_ir(IR_BYPASS, captured);
    if (captured != 4'b0001) fail($sformatf("IR capture %b, expected 0001", captured));
    tap.shift_dr(16, 64'hA5C3, data_out);
    if (data_out[15:0] != 16'h4B86) fail($sformatf("BYPASS shifts %h out of A5C3, expected 4B86", data_out[15:0]));
    foreach (patterns[i]) begin
      logic [3:0] code;
      code = i == 0 ? 4'b0000 : i == 1 ? 4'b0010 : i == 2 ? 4'b0111 : 4'b1001;
      tap.shift_ir(code, captured);
      tap.shift_dr(8, 64'h81, data_out);
      if (data_out[7:0] != 8'h02) fail($sformatf("instruction %b acts as %h on 81, BYPASS expected 02", code, data_out[7:0]));
    end
    tap.shift_ir(IR_IDCODE, captured);
    tap.shift_dr(40, 64'hFF_0000_0000, data_out);
    if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h", data_out[31:0]));
    tap.shift_ir(IR_BIST, captured);
    tap.shift_dr(BIST_DR_W, 64'd0, data_out);
    if (data_out[25:0] != 26'd0) fail($sformatf("BIST register reads %h with no run", data_out[25:0]));
    tap.shift_ir(IR_BYPASS, captured);
    tap_reset(TAP_RESET_CYCLES);
    tap.idle(1);
    tap.shift_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads %h", data_out[31:0]));

    // scans through the pause states
    tap.shift_ir(IR_BIST, captured);
    tap.shift_ir_paused(IR_BYPASS, captured);
    if (captured != 4'b0001) fail($sformatf("IR capture %b in a paused scan, expected 0001", captured));
    tap.shift_dr_paused(16, 5, 64'hA5C3, data_out);
    if (data_out[15:0] != 16'h4B86) fail($sformatf("paused BYPASS scan shifts %h out of A5C3, expected 4B86", data_out[15:0]));
    tap.shift_ir_paused(IR_IDCODE, captured);
    tap.capture_only();
    tap.shift_dr_paused(32, 13, 64'h0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h in a paused scan", data_out[31:0]));
  endtask

  // ===========================================================================
  // Scripted cases from tests/cases
  // ===========================================================================
  // Each line is one step: op 127:120, port 119:116 (or 119:112), arguments below.
  localparam logic [7:0] OP_SEND      = 8'h01;
  localparam logic [7:0] OP_GROUP     = 8'h02;
  localparam logic [7:0] OP_PORT      = 8'h03;
  localparam logic [7:0] OP_SETTLE    = 8'h04;
  localparam logic [7:0] OP_COMMAND   = 8'h05;
  localparam logic [7:0] OP_WAIT      = 8'h06;
  localparam logic [7:0] OP_EXPECT    = 8'h07;
  localparam logic [7:0] OP_MANUAL    = 8'h08;
  localparam logic [7:0] OP_GRANTED   = 8'h09;
  localparam logic [7:0] OP_DRAIN     = 8'h0A;
  localparam logic [7:0] OP_NOT_GRANTED = 8'h0B;
  localparam logic [7:0] OP_END       = 8'hFF;

  logic [127:0] script [0:1023];

  // Handle of an entry named by buffer and port, a handle that nobody holds,
  // or the handle that an entry had when it was delivered
  function automatic int script_handle(logic [1:0] mode, logic [25:0] buffer, int port, int literal);
    if (mode == 2'd1) return find_handle(buffer, port);
    if (mode == 2'd2) begin
      for (int handle = NH - 1; handle >= 0; handle--) if (!e_valid[handle]) return handle;
    end
    if (mode == 2'd3) begin
      if (last_handle_of.exists({buffer, 4'(port)})) return last_handle_of[{buffer, 4'(port)}];
      return -1;
    end
    return literal;
  endfunction

  task automatic run_script(string path);
    logic [127:0] line;
    logic [7:0]   op;
    int           port;
    int           handle;
    logic [47:0]  word;
    logic [31:0]  data;
    bit           granted;
    int           index;
    for (int i = 0; i < 1024; i++) script[i] = {OP_END, 120'd0};
    $readmemh(path, script);
    if (script[0][127:120] == OP_END) fail($sformatf("case file %s is missing or empty", path));
    index = 0;
    forever begin
      line = script[index];
      op = line[127:120];
      port = int'(line[119:116]);
      index++;
      case (op)
        OP_SEND: ing_queue.push_back(line[79:0]);
        OP_GROUP: write_group(int'(line[111:104]), line[63:0]);
        OP_PORT: set_port(port, line[15:0], int'(line[19:16]));
        OP_SETTLE: begin
          wait_ingress_empty(5000);
          while (pending_deliveries > 0 && cycle < max_cycles) @(posedge clk);
          wait_cycles(20);
        end
        OP_COMMAND: begin
          word = line[47:0];
          handle = script_handle(line[81:80], line[107:82], int'(line[111:108]), int'(word[9:2]));
          if (handle < 0) begin
            fail($sformatf("script line %0d names an entry that is not held", index));
            handle = 0;
          end
          word[9:2] = 8'(handle);
          if (line[79]) word[47:44] = command_check(word[43:0]);
          word[47:44] ^= line[78:75];
          if (!push_command(port, word)) fail("bench command queue full");
          wait_commands_sent(2000);
          wait_cycles(4);
        end
        OP_WAIT: wait_cycles(int'(line[111:96]));
        OP_EXPECT: begin
          wait_cycles(40);
          reg_read(line[107:96], data);
          if (data != line[31:0]) fail($sformatf("script line %0d: register 0x%03h reads %h, the model expects %h",
                                                 index, line[107:96], data, line[31:0]));
        end
        OP_MANUAL: manual[port] = line[0];
        OP_GRANTED, OP_NOT_GRANTED: begin
          handle = find_handle(line[107:82], int'(line[111:108]));
          if (handle < 0) fail($sformatf("script line %0d names an entry that is not held", index));
          else begin
            wait_grant(handle, int'(line[15:0]), granted);
            if (op == OP_GRANTED && !granted) fail($sformatf("script line %0d: no grant within %0d cycles", index, line[15:0]));
            if (op == OP_NOT_GRANTED && granted) fail($sformatf("script line %0d: grant came within %0d cycles", index, line[15:0]));
          end
        end
        OP_DRAIN: drain(20000);
        OP_END: begin
          release_manual_ports();
          break;
        end
        default: begin
          fail($sformatf("script line %0d has unknown op %h", index, op));
          break;
        end
      endcase
    end
  endtask

  // ===========================================================================
  // Errors
  // ===========================================================================
  task automatic test_errors();
    string path;
    max_cycles = 60000;
    path = "tests/cases/errors.hex";
    void'($value$plusargs("case=%s", path));
    start_block();
    run_script(path);
    check_counters();

    // malformed words and commands mixed into traffic
    clear_error_counters();
    set_all_ports(16'hFFFF, 8);
    random_groups(6, 0, 4);
    make_atomic_tags(8, 32'hE500_0000);
    gen_bad_pm = 100;
    gen_mcast_pm = 100;
    for (int p = 0; p < NP; p++) bad_cmd_pm[p] = 20;
    plain_traffic(1000, 400);
    wait_ingress_empty(20000);
    for (int p = 0; p < NP; p++) bad_cmd_pm[p] = 0;
    drain(20000);
    check_counters();
  endtask

  // ===========================================================================
  // Slots of one link macro (design review R1) and slots sorted by macro
  // ===========================================================================
  task automatic test_link_macro();
    logic [31:0] data;
    int stall;
    int words;
    real enq;
    real deq;

    max_cycles = 120000;
    start_block();
    make_atomic_tags(16, 32'hD100_0000);

    // ports stopped, ingress alternates groups 0 and 1 until the block is full
    set_all_ports(16'hFFFF, 0);
    stall = 0;
    words = 0;
    while (stall < 200) begin
      if (ing_queue.size() < 2) begin
        send(new_descriptor(rand32(), TAG_ORDERED, 4'(words % 2)), 8'd0);
        words++;
      end
      @(posedge clk);
      stall = ing_valid && ing_ready !== 1'b1 ? stall + 1 : 0;
    end
    reg_expect(REG_FREE_SLOTS, 32'd0, 32'hFFFF_FFFF, "FREE_SLOTS with the block full");
    if (exp_enqueue != 4096) fail($sformatf("block took %0d descriptors before it stopped, expected 4096", exp_enqueue));
    if (outstanding_deliveries() != int'(exp_enqueue)) fail("deliveries while every port limit is 0");

    // group 1 alone resumes; it reuses the slots of one link macro if slots were handed out in order
    ing_queue.delete();
    for (int p = 0; p < NP; p++) set_port(p, 16'h0002, 15);
    set_holds(NH, 2 * NH);
    set_switching(500, 0);
    for (int p = 0; p < NP; p++) begin
      lead_min[p] = 8;
      lead_max[p] = 24;
    end
    gen_group_set = 16'h0002;
    gen_untagged_pm = 0;
    gen_atomic_pm = 0;
    gen_mcast_pm = 0;
    reg_write(REG_LINK_QUEUE, 32'd0);
    gen_enable = 1'b1;
    wait_cycles(1500);
    start_window(4000);
    wait_cycles(4000);
    window_on = 1'b0;
    enq = enqueue_cycles();
    deq = dequeue_cycles();
    reg_read(REG_LINK_QUEUE, data);
    $display("bench: one-macro stream: %0.3f cycles per enqueue, %0.3f per first delivery, LINK_QUEUE_MAX %0d",
             enq, deq, data[7:0]);
    if (deq > 4.04 || enq > 4.04) fail($sformatf("one-macro stream falls below one entry every four cycles (%0.3f, %0.3f)", enq, deq));

    // group 0 drains too
    gen_enable = 1'b0;
    for (int p = 0; p < NP; p++) set_port(p, 16'h0003, 15);
    drain(40000);
    check_counters();

    // ---------------------------------------------------------------------------
    // Multicast words among hot unicast ones
    // ---------------------------------------------------------------------------
    // Every slot now comes back through the free lists, so a unicast word can
    // wait at ingress for a slot with a multicast word taken behind it.
    for (int p = 0; p < NP; p++) set_port(p, 16'hFFFF, 15);
    settle_ports();
    gen_group_set = 16'hFFFF;
    gen_backlog_max = 200;
    gen_hot_pm = 1000;
    gen_hot_count = 64;
    for (int i = 0; i < 64; i++) begin
      do hot_tags[i] = rand32(); while (list_hash(hot_tags[i]) % 4 != 0);
    end
    write_group(40, 64'h0000_0090_00A0_0080);
    gen_mcast_groups[0] = 8'd40;
    gen_mcast_group_count = 1;
    gen_mcast_pm = 60;
    for (int round = 0; round < 4; round++) begin
      gen_enable = 1'b1;
      wait_cycles(600);
      drain(20000);
    end
    gen_mcast_pm = 0;
    check_counters();

    // ---------------------------------------------------------------------------
    // Tags of one head and tail bank, each bank in turn
    // ---------------------------------------------------------------------------
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 64; i++) begin
        logic [9:0] list;
        do begin
          hot_tags[i] = rand32();
          list = list_hash(hot_tags[i]);
        end while (list[1:0] != 2'(bank));
      end
      gen_hot_count = 64;
      gen_enable = 1'b1;
      wait_cycles(800);
      start_window(2000);
      wait_cycles(2000);
      window_on = 1'b0;
      deq = dequeue_cycles();
      $display("bench: tags of head and tail bank %0d: %0.3f cycles per first delivery", bank, deq);
      if (deq > 4.04) fail($sformatf("tags of head and tail bank %0d fall below one entry every four cycles (%0.3f)", bank, deq));
    end
    drain(20000);
    check_counters();
    bank_streams_alike();
  endtask

  // ---------------------------------------------------------------------------
  // One stream on each head and tail bank in turn, each from a core reset
  // ---------------------------------------------------------------------------
  // Tags that differ in bits 1:0 alone have lists that differ in bits 1:0
  // alone, which keeps every relation between the lists and moves each to
  // another bank. The four banks are alike, so a stream repeated from a reset
  // with the same random draws must cross the pins in the same cycles. The
  // stream holds each bank's write buffer near its issue bound.
  task automatic bank_streams_alike();
    localparam int WORDS = 200;
    logic [31:0]     tags [64];
    logic [3:0]      groups [WORDS];
    int              picks [WORDS];
    longint unsigned saved_state [4];
    int              first_record [$];
    int              mismatch;

    for (int i = 0; i < 64; i++) begin
      logic [9:0] list;
      do begin
        tags[i] = rand32();
        list = list_hash(tags[i]);
      end while (list[1:0] != 2'd0);
    end
    for (int i = 0; i < WORDS; i++) begin
      picks[i] = rand_range(0, 63);
      groups[i] = 4'(rand32());
    end
    gen_enable = 1'b0;
    set_switching(0, 0);

    for (int bank = 0; bank < 4; bank++) begin
      core_reset(CORE_RESET_CYCLES);
      if (bank == 0) saved_state = random_state;
      else random_state = saved_state;
      set_holds(NH, 2 * NH);
      for (int i = 0; i < WORDS; i++) begin
        send(new_descriptor(tags[picks[i]] ^ 32'(bank), TAG_ORDERED, groups[i]), 8'd0);
      end
      transfer_record.delete();
      record_on = 1'b1;
      wait_init();
      drain(20000);
      record_on = 1'b0;
      if (bank == 0) begin
        first_record = transfer_record;
        continue;
      end
      mismatch = -1;
      for (int i = 0; i < first_record.size() && i < transfer_record.size(); i++) begin
        if (mismatch < 0 && first_record[i] != transfer_record[i]) mismatch = i;
      end
      if (mismatch < 0 && first_record.size() != transfer_record.size()) mismatch = first_record.size();
      if (mismatch >= 0) begin
        fail($sformatf("stream on head and tail bank %0d parts from bank 0 at transfer %0d of %0d, %0d cycles after ready",
                       bank, mismatch, first_record.size(),
                       mismatch < transfer_record.size() ? transfer_record[mismatch] / 64 : -1));
      end
    end
    $display("bench: one stream on each head and tail bank, %0d transfers in %0d cycles after ready",
             first_record.size(), first_record.size() > 0 ? first_record[first_record.size() - 1] / 64 : 0);
    check_counters();
  endtask

  // ===========================================================================
  // Multicast cases (design review R2 to R4)
  // ===========================================================================
  task automatic test_multicast();
    logic [63:0] first_desc;
    logic [63:0] node_desc;
    logic [63:0] desc;
    logic [31:0] tag;
    int handles [16];
    int blocker;
    bit granted;

    max_cycles = 80000;
    start_block();
    make_atomic_tags(16, 32'hF200_0000);
    set_all_ports(16'hFFFF, 8);

    // ---------------------------------------------------------------------------
    // R4: a node that reaches the head with one replica DONE and two switch-pending
    // ---------------------------------------------------------------------------
    for (int p = 1; p <= 5; p++) manual[p] = 1'b1;
    write_group(11, 64'h0000_0000_0080_0000 | 64'h0000_0000_0050_0000);
    write_group(10, 64'h0000_0000_000C_BA90);
    tag = rand32();
    first_desc = new_descriptor(tag, TAG_ORDERED, 4'd0);
    node_desc = new_descriptor(tag, TAG_ORDERED, 4'd0);
    send(first_desc, 8'd11);
    send(node_desc, 8'd10);
    wait_delivery(first_desc[25:0], 5, 2000, blocker);
    for (int p = 1; p <= 4; p++) wait_delivery(node_desc[25:0], p, 2000, handles[p]);
    if (blocker >= 0 && handles[1] >= 0 && handles[2] >= 0 && handles[3] >= 0 && handles[4] >= 0) begin
      reg_expect(REG_STATUS, 32'h0000_0501, 32'h0000_FF03, "STATUS with five entries held");
      manual_complete(handles[1]);
      manual_switch(handles[2], atomic_tags[0]);
      manual_switch(handles[3], atomic_tags[1]);
      wait_grant(handles[2], 300, granted);
      if (granted) fail("replica granted while the earlier node of its tag is held");
      manual_complete(blocker);
      wait_grant(handles[2], 200, granted);
      if (!granted) fail("switch-pending replica not granted after its node reached the head");
      wait_grant(handles[3], 200, granted);
      if (!granted) fail("second switch-pending replica not granted after its node reached the head");
      manual_complete(handles[4]);
      manual_complete(handles[2]);
      manual_complete(handles[3]);
    end
    release_manual_ports();
    drain(5000);
    check_counters();

    // ---------------------------------------------------------------------------
    // R3: one member back-pressured while a same-tag unicast flood switches
    // ---------------------------------------------------------------------------
    write_group(12, 64'h8800_0000_0000_0000);
    for (int p = 0; p < 14; p++) set_port(p, 16'hFFFF, 15);
    set_port(14, 16'h0000, 8);
    set_port(15, 16'h0000, 8);
    settle_ports();
    set_holds(20, 40);
    set_switching(1000, 0);
    for (int p = 0; p < NP; p++) begin
      lead_min[p] = 2;
      lead_max[p] = 6;
    end
    ready_off_until[15] = cycle + 4000;
    tag = rand32();
    send(new_descriptor(tag, TAG_ORDERED, 4'd0), 8'd12);
    for (int i = 0; i < 300; i++) send(new_descriptor(tag, TAG_ORDERED, 4'(rand32())), 8'd0);
    wait_cycles(4000);
    drain(20000);
    check_counters();
    set_switching(0, 0);

    // ---------------------------------------------------------------------------
    // Replica behind same-tag unicast entries at a port with a limit of one
    // ---------------------------------------------------------------------------
    set_all_ports(16'h0000, 8);
    set_port(6, 16'h0040, 1);
    set_port(7, 16'h0080, 8);
    settle_ports();
    write_group(13, 64'h0000_0000_8B00_0000);
    set_switching(1000, 0);
    set_holds(100, 200);
    tag = rand32();
    for (int round = 0; round < 6; round++) begin
      send(new_descriptor(tag, TAG_ORDERED, 4'd6), 8'd0);
      send(new_descriptor(tag, TAG_ORDERED, 4'd6), 8'd13);
      send(new_descriptor(tag, TAG_ORDERED, 4'd6), 8'd0);
      send(new_descriptor(tag, TAG_ORDERED, 4'd7), 8'd0);
    end
    drain(20000);
    check_counters();
    set_switching(0, 0);

    // ---------------------------------------------------------------------------
    // ATOMIC multicast words are format errors
    // ---------------------------------------------------------------------------
    set_all_ports(16'hFFFF, 8);
    settle_ports();
    write_group(14, 64'h0000_0AB9_0000_0000);
    for (int p = 0; p < NP; p++) atomic_hold[p] = 30;
    tag = rand32();
    for (int i = 0; i < 4; i++) begin
      send(new_descriptor(tag, TAG_ATOMIC, 4'd0), 8'd14);
      send(new_descriptor(tag, TAG_ORDERED, 4'd0), 8'd14);
    end
    drain(10000);
    check_counters();

    // ---------------------------------------------------------------------------
    // R2: multicast mix, every member count from 1 to 16
    // ---------------------------------------------------------------------------
    for (int g = 1; g <= 16; g++) begin
      write_group(20 + g, random_group_word(g));
      gen_mcast_groups[g - 1] = 8'(20 + g);
    end
    gen_mcast_group_count = 16;
    write_group(37, 64'hFEDC_BA98_FEDC_BA98);
    gen_mcast_groups[16] = 8'd37;
    gen_mcast_group_count = 17;
    make_hot_tags(8);
    gen_hot_pm = 500;
    gen_mcast_pm = 400;
    gen_untagged_pm = 100;
    gen_atomic_pm = 50;
    set_pauses(20, 6);
    plain_traffic(250, 400);

    // table reads meet the replicator's reads while the mix runs
    for (int i = 0; i < 24; i++) begin
      int g;
      g = 21 + rand_range(0, 16);
      reg_expect(REG_GROUP_TABLE + 12'(8 * g), group_word[g][31:0], 32'hFFFF_FFFF, "GROUP_TABLE low during multicast traffic");
      reg_expect(REG_GROUP_TABLE + 12'(8 * g + 4), group_word[g][63:32], 32'hFFFF_FFFF, "GROUP_TABLE high during multicast traffic");
    end
    drain(40000);
    check_counters();
  endtask

  // ===========================================================================
  // Switch cases (design review R7, R11 and the later cases)
  // ===========================================================================
  task automatic probe_switch(int port_set_low, logic [31:0] atomic_tag, bit untagged);
    logic [63:0] desc;
    int handle;
    int port;
    bit granted;
    desc = new_descriptor(tag_in_lists(0, 63), untagged ? TAG_UNTAGGED : TAG_ORDERED, 4'd0);
    send(desc, 8'd0);
    handle = -1;
    for (int wait_count = 0; wait_count < 2000 && handle < 0; wait_count++) begin
      @(posedge clk);
      for (int p = port_set_low; p < port_set_low + 8; p++) if (handle < 0) begin
        handle = find_handle(desc[25:0], p);
        port = p;
      end
    end
    if (handle < 0) begin
      fail("probe entry not delivered");
      return;
    end
    wait_cycles(rand_range(0, 7));
    e_probe[handle] = 1'b1;
    manual_switch(handle, atomic_tag);
    wait_grant(handle, 200, granted);
    if (!granted) fail("probe SWITCH not granted in 200 cycles");
    manual_complete(handle);
    wait_cycles(rand_range(2, 12));
  endtask

  task automatic test_switching();
    logic [31:0] data;
    logic [31:0] tag_a;
    logic [31:0] tag_b;
    logic [31:0] tag_c;
    logic [63:0] desc;
    int holder_handle;
    int arrival;
    int waiter;
    bit granted;

    max_cycles = 120000;
    start_block();
    make_atomic_tags(16, 32'h5100_0000);

    // ---------------------------------------------------------------------------
    // R7: uncontended switch at a list head, idle and beside unicast traffic
    // ---------------------------------------------------------------------------
    // The grant bound holds only in an otherwise idle block. Beside traffic the
    // probes check order and exclusion, and the RTL asserts the waiter-queue bound.
    for (int p = 0; p < 8; p++) begin
      set_port(p, 16'h0001, 8);
      manual[p] = 1'b1;
    end
    for (int p = 8; p < NP; p++) set_port(p, 16'hFFFE, 8);
    settle_ports();
    set_holds(40, 120);
    set_switching(0, 0);
    gen_group_set = 16'hFFFE;
    gen_untagged_pm = 100;
    gen_atomic_pm = 0;
    gen_mcast_pm = 0;
    gen_hot_count = 0;
    for (int i = 0; i < 64; i++) hot_tags[i] = tag_in_lists(64, 1023);
    gen_hot_count = 64;
    gen_hot_pm = 1000;
    probe_idle = 1'b1;
    for (int i = 0; i < 16; i++) begin
      probe_switch(0, 32'h7100_0000 + 32'(i * 32'h0101_0101 + 32'h11), i % 3 == 2);
    end
    probe_idle = 1'b0;
    $display("bench: uncontended SWITCH grant latency at most %0d cycles over %0d switches in an idle block",
             max_grant_latency, probe_grants);
    max_grant_latency = 0;
    probe_grants = 0;
    gen_enable = 1'b1;
    wait_cycles(500);
    for (int i = 0; i < 24; i++) begin
      probe_switch(0, 32'h7000_0000 + 32'(i * 32'h0101_0101 + 32'h11), i % 3 == 2);
    end
    gen_enable = 1'b0;
    $display("bench: uncontended SWITCH grant latency at most %0d cycles over %0d switches beside unicast traffic",
             max_grant_latency, probe_grants);
    drain(10000);

    // idle latency from ingress to delivery
    begin
      int start;
      int handle;
      desc = new_descriptor(rand32(), TAG_ORDERED, 4'd0);
      wait_cycles(20);
      send(desc, 8'd0);
      start = cycle;
      handle = -1;
      while (handle < 0 && cycle - start < 500) begin
        @(posedge clk);
        for (int p = 0; p < 8; p++) if (handle < 0) handle = find_handle(desc[25:0], p);
      end
      $display("bench: idle block latency from ingress transfer to work transfer about %0d cycles", cycle - start);
      release_manual_ports();
      drain(2000);
    end

    // ---------------------------------------------------------------------------
    // Tags that share a waiter queue, switched from two ports in turn
    // ---------------------------------------------------------------------------
    tag_a = 32'h1234_5678;
    tag_b = 32'h1234_7856;
    tag_c = 32'h5612_3478;
    if (atomic_hash(tag_a) != atomic_hash(tag_b) || atomic_hash(tag_a) != atomic_hash(tag_c)) fail("bench tags do not share a hash");
    atomic_tags[0] = tag_a;
    atomic_tags[1] = tag_b;
    atomic_tags[2] = tag_c;
    atomic_tag_count = 3;
    set_all_ports(16'h0000, 8);
    set_port(1, 16'h0002, 8);
    set_port(2, 16'h0004, 8);
    settle_ports();
    set_holds(10, 30);
    set_switching(1000, 500);
    for (int p = 0; p < NP; p++) begin
      lead_min[p] = 1;
      lead_max[p] = 8;
    end
    for (int i = 0; i < 200; i++) send(new_descriptor(rand32(), TAG_UNTAGGED, 4'(1 + i % 2)), 8'd0);
    drain(30000);

    // ---------------------------------------------------------------------------
    // ATOMIC arrival and UNTAGGED entry switching to a second tag
    // ---------------------------------------------------------------------------
    set_switching(0, 0);
    set_all_ports(16'h0000, 8);
    for (int p = 3; p <= 5; p++) begin
      set_port(p, 16'(1 << p), 8);
      manual[p] = 1'b1;
    end
    settle_ports();
    for (int kind = 0; kind < 2; kind++) begin
      logic [31:0] first_tag;
      logic [31:0] second_tag;
      first_tag = 32'hAA00_0010 + 32'(kind);
      second_tag = 32'hBB00_0020 + 32'(kind);
      desc = new_descriptor(rand32(), TAG_UNTAGGED, 4'd5);
      send(desc, 8'd0);
      wait_delivery(desc[25:0], 5, 2000, holder_handle);
      if (holder_handle < 0) continue;
      manual_switch(holder_handle, second_tag);
      wait_grant(holder_handle, 200, granted);
      if (!granted) fail("switch to a free tag not granted");
      if (kind == 0) begin
        desc = new_descriptor(first_tag, TAG_ATOMIC, 4'd3);
        send(desc, 8'd0);
        wait_delivery(desc[25:0], 3, 2000, arrival);
      end else begin
        desc = new_descriptor(rand32(), TAG_UNTAGGED, 4'd3);
        send(desc, 8'd0);
        wait_delivery(desc[25:0], 3, 2000, arrival);
        if (arrival >= 0) begin
          manual_switch(arrival, first_tag);
          wait_grant(arrival, 200, granted);
          if (!granted) fail("UNTAGGED entry not granted its first tag");
        end
      end
      desc = new_descriptor(rand32(), TAG_UNTAGGED, 4'd4);
      send(desc, 8'd0);
      wait_delivery(desc[25:0], 4, 2000, waiter);
      if (arrival < 0 || waiter < 0) continue;
      manual_switch(waiter, first_tag);
      wait_grant(waiter, 100, granted);
      if (granted) fail("second holder granted while the first holds the tag");
      manual_switch(arrival, second_tag);
      wait_grant(waiter, 100, granted);
      if (!granted) fail($sformatf("old tag not released when a %s entry switched to a held tag", kind == 0 ? "ATOMIC-arrival" : "UNTAGGED"));
      wait_grant(arrival, 50, granted);
      if (granted) fail("switch granted while its tag is held");
      manual_complete(holder_handle);
      wait_grant(arrival, 200, granted);
      if (!granted) fail("switch not granted after the holder completed");
      manual_complete(arrival);
      manual_complete(waiter);
      wait_cycles(20);
    end
    release_manual_ports();
    drain(5000);

    // ---------------------------------------------------------------------------
    // A full port whose entries all wait for grants
    // ---------------------------------------------------------------------------
    set_all_ports(16'h0000, 8);
    set_port(6, 16'h0040, 4);
    set_port(7, 16'h0080, 8);
    settle_ports();
    manual[7] = 1'b1;
    tag_a = 32'hCC00_0077;
    desc = new_descriptor(rand32(), TAG_UNTAGGED, 4'd7);
    send(desc, 8'd0);
    wait_delivery(desc[25:0], 7, 2000, holder_handle);
    if (holder_handle >= 0) begin
      manual_switch(holder_handle, tag_a);
      wait_grant(holder_handle, 200, granted);
      atomic_tags[0] = tag_a;
      atomic_tag_count = 1;
      switch_pm[6] = 1000;
      lead_min[6] = 1;
      lead_max[6] = 4;
      hold_min[6] = 5;
      hold_max[6] = 10;
      for (int i = 0; i < 12; i++) send(new_descriptor(rand32(), (i % 2) != 0 ? TAG_ORDERED : TAG_UNTAGGED, 4'd6), 8'd0);
      wait_cycles(600);
      if (held_count[6] != 4) fail($sformatf("port 6 holds %0d entries, its limit of 4 expected", held_count[6]));
      manual_complete(holder_handle);
    end
    release_manual_ports();
    drain(10000);

    // ---------------------------------------------------------------------------
    // ATOMIC arrival of a held tag reaching its group queue as the entry ahead
    // of it is taken, at several distances
    // ---------------------------------------------------------------------------
    set_all_ports(16'h0000, 8);
    set_port(3, 16'h0008, 8);
    settle_ports();
    manual[3] = 1'b1;
    for (int distance = 0; distance < 6; distance++) begin
      tag_a = 32'hDD00_0030 + 32'(distance);
      desc = new_descriptor(rand32(), TAG_UNTAGGED, 4'd3);
      send(desc, 8'd0);
      wait_delivery(desc[25:0], 3, 2000, holder_handle);
      if (holder_handle < 0) break;
      manual_switch(holder_handle, tag_a);
      wait_grant(holder_handle, 200, granted);
      send(new_descriptor(tag_a, TAG_ATOMIC, 4'd3), 8'd0);
      wait_cycles(40);
      send(new_descriptor(rand32(), TAG_ORDERED, 4'd3), 8'd0);
      wait_cycles(distance);
      send(new_descriptor(tag_a, TAG_ATOMIC, 4'd3), 8'd0);
      wait_cycles(60);
      reg_read(REG_STATUS, data);
      if (data[15:8] != 8'd3) begin
        fail($sformatf("%0d in-flight entries with two ATOMIC arrivals waiting on a held tag, expected 3 (holder, one arrival, one ordered entry)",
                       data[15:8]));
      end
      drain(5000);
    end
    release_manual_ports();

    // ---------------------------------------------------------------------------
    // R11: one hot flow
    // ---------------------------------------------------------------------------
    set_all_ports(16'hFFFF, 15);
    settle_ports();
    make_atomic_tags(4, 32'h9900_0000);
    set_holds(10, 60);
    set_switching(500, 200);
    for (int p = 0; p < NP; p++) begin
      lead_min[p] = 1;
      lead_max[p] = 10;
    end
    tag_a = rand32();
    for (int i = 0; i < 300; i++) send(new_descriptor(tag_a, TAG_ORDERED, 4'd0), 8'd0);
    drain(30000);
    check_counters();
  endtask

  // ===========================================================================
  // Few hot tags (design review R5) and an ATOMIC burst beside ordered work
  // ===========================================================================
  task automatic test_hot_tags();
    real enq;
    real deq;
    real group_rate;

    max_cycles = 80000;
    start_block();
    set_all_ports(16'hFFFF, 15);
    make_atomic_tags(32, 32'h3300_0000);

    // few hot tags at the workload's hold ratio; the backlog of accepted words
    // is capped so that the drain stays short
    gen_backlog_max = 300;
    make_hot_tags(8);
    gen_hot_pm = 1000;
    gen_untagged_pm = 0;
    gen_atomic_pm = 0;
    gen_mcast_pm = 0;
    hold_target = int'(3.55 * real'(NH));
    hold_spread = hold_target / 10;
    adaptive_hold = 1'b1;
    set_switching(250, 0);
    for (int p = 0; p < NP; p++) begin
      lead_min[p] = 16;
      lead_max[p] = 40;
    end
    gen_enable = 1'b1;
    wait_cycles(1500);
    start_window(4000);
    wait_cycles(2000);
    begin
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      $display("bench: eight hot tags: %0d in-flight entries in STATUS, %0d held at the ports", data[15:8], held_entries());
    end
    wait_cycles(2000);
    window_on = 1'b0;
    enq = enqueue_cycles();
    deq = dequeue_cycles();
    drain(30000);
    adaptive_hold = 1'b0;
    $display("bench: eight hot tags: %0.3f cycles per enqueue, %0.3f per first delivery, hold ratio %0.3f",
             enq, deq, real'(hold_sum) / real'(hold_count > 0 ? hold_count : 1) / real'(NH));
    if (enq > 4.04 || deq > 4.04) fail($sformatf("eight hot tags fall below one entry every four cycles (%0.3f, %0.3f)", enq, deq));

    // hundreds of ATOMIC arrivals of one tag in group 0 beside ordered work in group 1
    set_switching(0, 0);
    set_holds(2 * NH, 3 * NH);
    for (int p = 0; p < NP; p++) atomic_hold[p] = 12;
    begin
      logic [31:0] tag;
      tag = rand32();
      for (int i = 0; i < 100; i++) send(new_descriptor(tag, TAG_ATOMIC, 4'd0), 8'd0);
    end
    gen_group_set = 16'h0002;
    gen_hot_pm = 0;
    gen_enable = 1'b1;
    wait_cycles(500);
    start_window(2500);
    wait_cycles(2500);
    window_on = 1'b0;
    group_rate = group_cycles(1);
    gen_enable = 1'b0;
    $display("bench: group 1 beside an ATOMIC burst: %0.3f cycles per first delivery", group_rate);
    if (group_rate > 4.04) fail($sformatf("group 1 slows to %0.3f cycles per delivery beside an ATOMIC burst of group 0", group_rate));
    drain(30000);
    check_counters();
  endtask

  // ===========================================================================
  // Random stress
  // ===========================================================================
  // Each group has one port, first in the low half of the ports and then in the
  // high half. Single words in a group order that holds every ordered pair of
  // groups make the port choice start from every offset to each port.
  task automatic one_port_per_group();
    int  order [257];
    bit  used [16][16];
    logic [63:0] desc;
    foreach (used[a, b]) used[a][b] = 1'b0;
    order[0] = 0;
    for (int i = 1; i < 257; i++) begin
      order[i] = 0;
      for (int g = 0; g < 16; g++) if (!used[order[i - 1]][g]) order[i] = g;
      used[order[i - 1]][order[i]] = 1'b1;
    end
    set_holds(4, 12);
    for (int half = 0; half < 2; half++) begin
      for (int p = 0; p < NP; p++) set_port(p, 16'(1) << ((p + 8 * half) % 16), 8);
      settle_ports();
      foreach (order[i]) begin
        desc = new_descriptor(rand32(), i % 3 == 0 ? TAG_UNTAGGED : TAG_ORDERED, 4'(order[i]));
        send(desc, 8'd0);
        wait_cycles(6);
      end
      drain(5000);
    end
  endtask

  task automatic test_stress();
    logic [15:0] covered;
    max_cycles = 80000;
    start_block();
    one_port_per_group();
    make_atomic_tags(12, 32'h6600_0000 + rand32() % 1000);
    make_hot_tags(16);

    covered = 16'd0;
    for (int p = 0; p < NP; p++) begin
      logic [15:0] mask;
      mask = 16'(rand32()) | 16'(1 << (p % 16));
      set_port(p, mask, rand_range(1, 15));
      covered |= mask;
    end
    settle_ports();
    for (int g = 1; g <= 8; g++) begin
      write_group(g, g == 8 ? 64'h7777_7777_7777_7777 : random_group_word(rand_range(1, 16)));
      gen_mcast_groups[g - 1] = 8'(g);
    end
    gen_mcast_group_count = 8;

    set_holds(5, 300);
    set_switching(500, 300);
    set_pauses(50, 12);
    for (int p = 0; p < NP; p++) begin
      lead_min[p] = 1;
      lead_max[p] = 60;
      atomic_hold[p] = 40;
      cmd_gap_pm[p] = 100;
      bad_cmd_pm[p] = 5;
    end
    ing_gap_pm = 200;
    gen_mcast_pm = 100;
    gen_untagged_pm = 150;
    gen_atomic_pm = 80;
    gen_hot_pm = 600;
    gen_bad_pm = 20;
    gen_enable = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      wait_cycles(4000);
      // widen masks and raise limits while traffic runs
      for (int p = 0; p < NP; p += 3) begin
        set_port(p, port_mask[p] | 16'(rand32()), port_limit[p] < 15 ? port_limit[p] + 1 : 15);
      end
    end
    for (int p = 0; p < NP; p++) bad_cmd_pm[p] = 0;
    drain(40000);
    check_counters();
  endtask

  // ===========================================================================
  // COMPLETE bursts beside a full ingress stream
  // ===========================================================================
  // Every port holds what it gets until the in-flight table is full, and then
  // completes all of it at once while ingress takes a word in every cycle.
  // The COMPLETEs of UNTAGGED entries free their slots beside the issue, one
  // a cycle, while the slot allocation keeps refilling the free-slot buffers,
  // which drives the returned-slot queue toward its depth.
  function automatic int waiting_entries();
    int count = 0;
    for (int handle = 0; handle < NH; handle++) count += e_valid[handle] && e_state[handle] == S_HELD;
    return count;
  endfunction

  task automatic test_complete_burst();
    int start;
    max_cycles = 60000;
    start_block();
    for (int p = 0; p < NP; p++) manual[p] = 1'b1;
    for (int round = 0; round < 40; round++) begin
      while (ing_queue.size() < 400) send(new_descriptor(rand32(), TAG_UNTAGGED, 4'(rand32())), 8'd0);
      start = cycle;
      while (waiting_entries() < NH && cycle - start < 2000) @(posedge clk);
      if (waiting_entries() < NH) fail($sformatf("round %0d: %0d entries held, the in-flight table should fill", round, waiting_entries()));
      wait_cycles(rand_range(0, 40));
      for (int handle = 0; handle < NH; handle++) begin
        if (e_valid[handle] && e_state[handle] == S_HELD) manual_complete(handle);
      end
    end
    ing_queue.delete();
    release_manual_ports();
    set_holds(4, 12);
    drain(40000);
    check_counters();
  endtask
