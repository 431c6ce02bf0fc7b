// =============================================================================
// sch_ingress_tb.sv : ingress skid buffer, checks and resets
// =============================================================================

module sch_ingress_tb;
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
  logic               init_ready = 1'b0;
  logic               init_done;
  logic               ing_valid = 1'b0;
  logic               ing_ready;
  logic [79:0]        ing_data  = '0;
  logic               enqueue_valid;
  logic               enqueue_ready = 1'b0;
  descriptor_t        enqueue_descriptor;
  logic [MCAST_W-1:0] enqueue_mcast_group;
  logic               parity_error;
  logic               format_error;

  sch_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (logic_rst_n),
    .pin_rst_n           (pin_rst_n),
    .bist_next           (hold),
    .init_done           (init_done),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .ing_data            (ing_data),
    .enqueue_valid       (enqueue_valid),
    .enqueue_ready       (enqueue_ready),
    .enqueue_descriptor  (enqueue_descriptor),
    .enqueue_mcast_group (enqueue_mcast_group),
    .parity_error        (parity_error),
    .format_error        (format_error)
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
  int offer_percent = 70;
  int ready_percent = 60;
  int bad_percent   = 15;
  int mcast_percent = 20;
  bit traffic       = 1'b0;

  function automatic logic [79:0] make_word();
    ingress_word_t word;
    int            kind;
    word.descriptor  = {$urandom, $urandom};
    word.mcast_group = ($urandom_range(99) < mcast_percent) ? 8'($urandom_range(255, 1)) : 8'd0;
    if (word.descriptor.tag_type == TAG_GRANT) begin
      word.descriptor.tag_type = TAG_ORDERED;
    end
    // ATOMIC multicast words are format errors, made below with the others
    if (word.mcast_group != 0 && word.descriptor.tag_type == TAG_ATOMIC) begin
      word.descriptor.tag_type = TAG_ORDERED;
    end
    word.parity = descriptor_parity(word.descriptor);
    kind        = $urandom_range(99);
    if (kind < bad_percent) begin
      word.mcast_group = '0;
    end
    if (kind < bad_percent / 2) begin
      word.parity ^= 8'(1) << $urandom_range(7);
      if (kind < bad_percent / 4) begin
        word.descriptor.tag_type = TAG_GRANT;
      end
    end else if (kind < bad_percent) begin
      word.descriptor.tag_type = TAG_GRANT;
      word.parity              = descriptor_parity(word.descriptor);
    end
    return word;
  endfunction

  // A word once offered stays until its transfer (held_valid comes from the
  // scoreboard).
  bit          draining   = 1'b0;
  bit          held_valid = 1'b0;
  logic [79:0] held_data;
  int          taken      = 0;

  always @(negedge clk) begin
    if (!held_valid) begin
      ing_valid <= traffic && $urandom_range(99) < offer_percent;
      ing_data  <= make_word();
    end
    if (draining) begin
      enqueue_ready <= 1'b1;
    end else begin
      enqueue_ready <= traffic && $urandom_range(99) < ready_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Replication holds the core for a few cycles after a multicast word
  // ---------------------------------------------------------------------------
  int replicate_count = 0;
  bit multicast_open  = 1'b0;

  assign init_done = init_ready && replicate_count == 0;

  always @(posedge clk) begin
    if (!logic_rst_n) begin
      replicate_count <= 0;
    end else if (enqueue_valid && enqueue_ready && enqueue_mcast_group != 0) begin
      replicate_count <= $urandom_range(1, 12);
    end else if (replicate_count > 0) begin
      replicate_count <= replicate_count - 1;
    end
  end

  always @(posedge clk) begin
    if (!logic_rst_n) begin
      multicast_open = 1'b0;
    end else begin
      if (ing_valid && ing_ready) begin
        check(!multicast_open, "word taken while a multicast word waits or replicates");
      end
      if (ing_valid && ing_ready && ing_data[71:64] != 0) begin
        multicast_open = 1'b1;
      end else if (multicast_open && replicate_count == 1) begin
        multicast_open = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  ingress_word_t accepted [$];
  int            expected_parity = 0;
  int            expected_format = 0;
  int            seen_parity     = 0;
  int            seen_format     = 0;
  int            delivered       = 0;

  function automatic bit word_parity_bad(ingress_word_t word);
    return descriptor_parity(word.descriptor) != word.parity;
  endfunction

  always @(posedge clk) begin
    // the sender's side of the protocol
    if (held_valid) begin
      check(ing_valid && ing_data == held_data, "ingress word changed before its transfer");
    end
    held_valid = ing_valid & ~ing_ready;
    held_data  = ing_data;

    if (ing_valid && ing_ready) begin
      check(init_done && logic_rst_n, "transfer while in reset or initializing");
      accepted.push_back(ing_data);
      taken++;
    end
    if (parity_error) begin
      seen_parity++;
    end
    if (format_error) begin
      seen_format++;
    end
    if (enqueue_valid && enqueue_ready) begin
      while (accepted.size() > 0 && (word_parity_bad(accepted[0]) || accepted[0].descriptor.tag_type == TAG_GRANT)) begin
        if (word_parity_bad(accepted[0])) begin
          expected_parity++;
        end else begin
          expected_format++;
        end
        void'(accepted.pop_front());
      end
      if (accepted.size() == 0) begin
        check(1'b0, "enqueue with nothing accepted");
      end else begin
        check(enqueue_descriptor == accepted[0].descriptor && enqueue_mcast_group == accepted[0].mcast_group,
              "enqueue word differs from the accepted one");
        void'(accepted.pop_front());
        delivered++;
      end
    end
  end

  task automatic drain();
    traffic  = 1'b0;
    draining = 1'b1;
    repeat (24) @(negedge clk);
    draining = 1'b0;
    while (accepted.size() > 0 && (word_parity_bad(accepted[0]) || accepted[0].descriptor.tag_type == TAG_GRANT)) begin
      if (word_parity_bad(accepted[0])) begin
        expected_parity++;
      end else begin
        expected_format++;
      end
      void'(accepted.pop_front());
    end
    check(accepted.size() == 0, $sformatf("%0d words left after drain", accepted.size()));
    check(seen_parity == expected_parity, $sformatf("parity errors %0d, expected %0d", seen_parity, expected_parity));
    check(seen_format == expected_format, $sformatf("format errors %0d, expected %0d", seen_format, expected_format));
  endtask

  task automatic forget();
    accepted.delete();
    expected_parity = 0;
    expected_format = 0;
    seen_parity     = 0;
    seen_format     = 0;
  endtask

  // ---------------------------------------------------------------------------
  // No unknown control output once the resets have acted
  // ---------------------------------------------------------------------------
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_done) begin
      check(!$isunknown({ing_ready, enqueue_valid, parity_error, format_error}), "unknown control output");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    repeat (10) @(posedge clk);
    forget();
    rst_pin_n = 1'b1;
    repeat (4) @(posedge clk);
    reset_done = 1'b1;
    repeat (4) @(negedge clk);
    traffic = 1'b1;
    repeat (20) @(negedge clk);
    check(accepted.size() == 0, "word taken before initialization");
    init_ready = 1'b1;

    // random traffic with back-pressure on both sides
    repeat (3000) @(negedge clk);
    drain();
    check(delivered > 500, $sformatf("only %0d words delivered", delivered));

    // one word in every cycle when the core is always ready
    ready_percent = 100;
    offer_percent = 100;
    mcast_percent = 0;
    traffic       = 1'b1;
    repeat (10) @(negedge clk);
    taken = 0;
    repeat (500) @(negedge clk);
    check(taken == 500, $sformatf("%0d words taken in 500 cycles", taken));
    drain();
    mcast_percent = 20;

    // core reset in mid-traffic: ready falls at once with the pin
    ready_percent = 50;
    offer_percent = 80;
    for (int trial = 0; trial < 20; trial++) begin
      traffic = 1'b1;
      repeat ($urandom_range(5, 40)) @(negedge clk);
      wait_ps($urandom_range(1, 2 * CLK_HALF - 2));
      rst_pin_n = 1'b0;
      #1ps;
      check(!ing_ready, "ing_ready high in reset");
      repeat (80) @(posedge clk);
      forget();
      check(!enqueue_valid && !parity_error && !format_error, "core outputs during reset");
      wait_ps($urandom_range(1, 2 * CLK_HALF - 2));
      rst_pin_n = 1'b1;
      repeat ($urandom_range(5, 40)) @(negedge clk);
      drain();
    end

    // BIST hold in mid-traffic, with an offer in the first cycle after it
    for (int trial = 0; trial < 20; trial++) begin
      traffic = 1'b1;
      repeat ($urandom_range(5, 40)) @(negedge clk);
      hold = 1'b1;
      @(posedge clk);
      #1ps;
      check(!ing_ready, "ing_ready high in BIST hold");
      repeat (30) @(negedge clk);
      forget();
      hold = 1'b0;
      repeat ($urandom_range(5, 40)) @(negedge clk);
      drain();
    end

    // initialization after reset: nothing is taken until init_done
    rst_pin_n = 1'b0;
    init_ready = 1'b0;
    repeat (80) @(posedge clk);
    forget();
    rst_pin_n = 1'b1;
    traffic   = 1'b1;
    repeat (30) @(negedge clk);
    check(accepted.size() == 0, "word taken while initializing");
    taken      = 0;
    init_ready = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(ing_ready || taken > 0, "ing_ready in the first cycle after initialization");
    repeat (200) @(negedge clk);
    drain();

    $display("%0d words delivered", delivered);
    if (errors == 0) begin
      $display("TEST PASS sch_ingress_tb");
    end else begin
      $display("TEST FAIL sch_ingress_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
