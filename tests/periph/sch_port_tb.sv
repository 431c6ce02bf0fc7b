// =============================================================================
// sch_port_tb.sv : port skid buffers, command checks and resets
// =============================================================================

module sch_port_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import sch_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock and resets
  // ---------------------------------------------------------------------------
  localparam int CLK_HALF = 476;

  logic clk       = 1'b0;
  logic rst_pin_n = 1'b0;
  logic hold      = 1'b0;
  logic core_rst_n;
  logic pin_rst_n;
  logic hold_q = 1'b0;
  logic logic_rst_n;

  always #(CLK_HALF * 1ps) clk = ~clk;

  sch_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_pin_n),
    .scan_mode  (1'b0),
    .sync_rst_n (core_rst_n),
    .pin_rst_n  (pin_rst_n)
  );

  // The BIST hold reaches the logic a cycle after its next-state signal, as
  // in the top level.
  always_ff @(posedge clk) begin
    hold_q <= hold;
  end

  assign logic_rst_n = core_rst_n & ~hold_q;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------
  logic          init_done     = 1'b0;
  logic          work_valid;
  logic          work_ready    = 1'b0;
  logic [71:0]   work_data;
  logic          cmd_valid     = 1'b0;
  logic          cmd_ready;
  logic [47:0]   cmd_data      = '0;
  logic          deliver_valid = 1'b0;
  logic          deliver_ready;
  work_word_t    deliver_word  = '0;
  logic          command_valid;
  logic          command_ready = 1'b0;
  command_word_t command_word;
  logic          command_error;

  sch_port u_port (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .pin_rst_n     (pin_rst_n),
    .bist_next     (hold),
    .init_done     (init_done),
    .work_valid    (work_valid),
    .work_ready    (work_ready),
    .work_data     (work_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .deliver_valid (deliver_valid),
    .deliver_ready (deliver_ready),
    .deliver_word  (deliver_word),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_word  (command_word),
    .command_error (command_error)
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

  // Variable delays in whole picoseconds, never zero
  task automatic wait_ps(input int length);
    repeat (length / 100) #100ps;
    repeat (length % 100 + 1) #1ps;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int percent    = 60;
  bit traffic    = 1'b0;
  bit draining   = 1'b0;
  bit work_held  = 1'b0;
  bit cmd_held   = 1'b0;
  int bad_total  = 0;

  function automatic logic [47:0] make_command();
    command_word_t word;
    int            kind;
    word          = 48'({$urandom, $urandom});
    word.opcode   = $urandom_range(1) != 0 ? CMD_SWITCH : CMD_COMPLETE;
    word.tag_type = TAG_ATOMIC;
    kind          = $urandom_range(99);
    if (kind < 5) begin
      word.opcode = $urandom_range(1) != 0 ? 2'b00 : 2'b11;
    end else if (kind < 10) begin
      word.opcode   = CMD_SWITCH;
      word.tag_type = 2'($urandom_range(2)) ^ 2'b01;
    end
    word.check = command_check(word[43:0]);
    if (kind >= 10 && kind < 15) begin
      word.check ^= 4'(1) << $urandom_range(3);
    end
    return word;
  endfunction

  function automatic bit command_bad(command_word_t word);
    return command_check(word[43:0]) != word.check
        || (word.opcode != CMD_SWITCH && word.opcode != CMD_COMPLETE)
        || (word.opcode == CMD_SWITCH && word.tag_type != TAG_ATOMIC);
  endfunction

  always @(negedge clk) begin
    if (!work_held) begin
      deliver_valid <= traffic && $urandom_range(99) < percent;
      deliver_word  <= 72'({$urandom, $urandom, $urandom});
    end
    if (!cmd_held) begin
      cmd_valid <= traffic && $urandom_range(99) < percent;
      cmd_data  <= make_command();
    end
    work_ready    <= draining || (traffic && $urandom_range(99) < percent);
    command_ready <= draining || (traffic && $urandom_range(99) < percent);
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  work_word_t    work_queue [$];
  command_word_t command_queue [$];
  int            expected_errors = 0;
  int            seen_errors     = 0;
  int            work_count      = 0;
  int            command_count   = 0;
  bit            pin_held        = 1'b0;
  logic [71:0]   pin_data;

  always @(posedge clk) begin
    // the port as sender on its work pins, which a reset may withdraw
    if (pin_held && logic_rst_n) begin
      check(work_valid && work_data == pin_data, "work word changed before its transfer");
    end
    pin_held = work_valid & ~work_ready;
    pin_data = work_data;

    work_held = deliver_valid & ~deliver_ready;
    cmd_held  = cmd_valid & ~cmd_ready;

    if (deliver_valid && deliver_ready) begin
      work_queue.push_back(deliver_word);
    end
    if (work_valid && work_ready) begin
      check(logic_rst_n, "work transfer in reset");
      if (work_queue.size() == 0) begin
        check(1'b0, "work word from nowhere");
      end else begin
        check(work_data == work_queue[0], "work word differs");
        void'(work_queue.pop_front());
        work_count++;
      end
    end

    if (cmd_valid && cmd_ready) begin
      check(init_done && logic_rst_n, "command taken in reset or initialization");
      command_queue.push_back(cmd_data);
    end
    if (command_error) begin
      seen_errors++;
    end
    if (command_valid && command_ready) begin
      while (command_queue.size() > 0 && command_bad(command_queue[0])) begin
        expected_errors++;
        bad_total++;
        void'(command_queue.pop_front());
      end
      if (command_queue.size() == 0) begin
        check(1'b0, "command from nowhere");
      end else begin
        check(command_word == command_queue[0], "command word differs");
        void'(command_queue.pop_front());
        command_count++;
      end
    end
  end

  task automatic drain();
    traffic  = 1'b0;
    draining = 1'b1;
    repeat (8) @(negedge clk);
    draining = 1'b0;
    while (command_queue.size() > 0 && command_bad(command_queue[0])) begin
      expected_errors++;
      bad_total++;
      void'(command_queue.pop_front());
    end
    check(work_queue.size() == 0, $sformatf("%0d work words left", work_queue.size()));
    check(command_queue.size() == 0, $sformatf("%0d commands left", command_queue.size()));
    check(seen_errors == expected_errors, $sformatf("command errors %0d, expected %0d", seen_errors, expected_errors));
  endtask

  task automatic forget();
    work_queue.delete();
    command_queue.delete();
    expected_errors = 0;
    seen_errors     = 0;
  endtask

  // ---------------------------------------------------------------------------
  // No unknown control output once the resets have acted
  // ---------------------------------------------------------------------------
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_done) begin
      check(!$isunknown({work_valid, cmd_ready, deliver_ready, command_valid, command_error}), "unknown control output");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int taken;

  initial begin
    repeat (10) @(posedge clk);
    forget();
    rst_pin_n = 1'b1;
    repeat (4) @(posedge clk);
    reset_done = 1'b1;
    traffic   = 1'b1;
    repeat (20) @(negedge clk);
    check(command_queue.size() == 0, "command taken before initialization");
    init_done = 1'b1;

    repeat (3000) @(negedge clk);
    drain();

    // full rate both ways
    percent = 100;
    traffic = 1'b1;
    repeat (10) @(negedge clk);
    taken = work_count + command_count;
    repeat (500) @(negedge clk);
    check(work_count + command_count - taken >= 900, "port below one word per cycle");
    drain();
    percent = 60;

    // core reset and BIST hold in mid-traffic
    for (int trial = 0; trial < 40; trial++) begin
      traffic = 1'b1;
      repeat ($urandom_range(5, 40)) @(negedge clk);
      if (trial % 2 == 0) begin
        wait_ps($urandom_range(1, 2 * CLK_HALF - 2));
        rst_pin_n = 1'b0;
      end else begin
        hold = 1'b1;
        @(posedge clk);
      end
      #1ps;
      check(!work_valid && !cmd_ready, "work_valid or cmd_ready high in reset");
      repeat (80) @(posedge clk);
      forget();
      check(!command_valid && !deliver_ready && !command_error, "core side during reset");
      rst_pin_n = 1'b1;
      hold      = 1'b0;
      repeat ($urandom_range(3, 40)) @(negedge clk);
      drain();
    end

    $display("%0d work words, %0d commands, %0d bad commands", work_count, command_count, bad_total);
    if (errors == 0) begin
      $display("TEST PASS sch_port_tb");
    end else begin
      $display("TEST FAIL sch_port_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
