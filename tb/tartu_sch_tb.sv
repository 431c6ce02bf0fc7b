// =============================================================================
// tartu_sch_tb.sv : self-checking top-level testbench of the scheduler
// =============================================================================

`timescale 1ns/1ps

module tartu_sch_tb;

  import sch_pkg::*;
  import sch_tb_pkg::*;

  localparam int NP          = NUM_PORTS;
  localparam int NH          = N_INFLIGHT;
  localparam int MAX_RECORDS = 65536;
  localparam int CMD_DEPTH   = 64;
  localparam int NEVER       = 32'h7FFF_FFFF;
  localparam int MAX_FAILS   = 20;

  // entry states
  localparam int S_HELD           = 0;
  localparam int S_SWITCH_QUEUED  = 1;
  localparam int S_SWITCH_WAIT    = 2;
  localparam int S_COMPLETE_QUEUED = 3;

  // planned actions
  localparam int A_NONE     = 0;
  localparam int A_SWITCH   = 1;
  localparam int A_COMPLETE = 2;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real period_ns = 0.952;
  logic clk     = 1'b0;
  logic apb_clk = 1'b0;
  logic tck     = 1'b0;

  // Resets start high and fall early, so that an asynchronous reset sees an edge
  logic rst_n     = 1'b1;
  logic apb_rst_n = 1'b1;
  logic trst_n    = 1'b1;
  logic core_reset_level = 1'b1;

  initial begin
    #0.2;
    core_reset_level = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.952;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB and TCK start at odd phases, since all three clocks are asynchronous
  initial begin
    #1.37;
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    #3.11;
    forever #10.0 tck = ~tck;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        ing_valid = 1'b0;
  logic        ing_ready;
  logic [79:0] ing_data = '0;

  logic [NP-1:0] work_valid;
  logic [NP-1:0] work_ready = '0;
  logic [71:0]   work_data [NP];
  logic [NP-1:0] cmd_valid = '0;
  logic [NP-1:0] cmd_ready;
  logic [47:0]   cmd_data [NP];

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

  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [31:0] scan_in   = '0;
  logic [31:0] scan_out;

  initial begin
    for (int p = 0; p < NP; p++) cmd_data[p] = '0;
  end

  tartu_sch dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .ing_data          (ing_data),
    .port0_work_valid  (work_valid[0]),
    .port0_work_ready  (work_ready[0]),
    .port0_work_data   (work_data[0]),
    .port0_cmd_valid   (cmd_valid[0]),
    .port0_cmd_ready   (cmd_ready[0]),
    .port0_cmd_data    (cmd_data[0]),
    .port1_work_valid  (work_valid[1]),
    .port1_work_ready  (work_ready[1]),
    .port1_work_data   (work_data[1]),
    .port1_cmd_valid   (cmd_valid[1]),
    .port1_cmd_ready   (cmd_ready[1]),
    .port1_cmd_data    (cmd_data[1]),
    .port2_work_valid  (work_valid[2]),
    .port2_work_ready  (work_ready[2]),
    .port2_work_data   (work_data[2]),
    .port2_cmd_valid   (cmd_valid[2]),
    .port2_cmd_ready   (cmd_ready[2]),
    .port2_cmd_data    (cmd_data[2]),
    .port3_work_valid  (work_valid[3]),
    .port3_work_ready  (work_ready[3]),
    .port3_work_data   (work_data[3]),
    .port3_cmd_valid   (cmd_valid[3]),
    .port3_cmd_ready   (cmd_ready[3]),
    .port3_cmd_data    (cmd_data[3]),
    .port4_work_valid  (work_valid[4]),
    .port4_work_ready  (work_ready[4]),
    .port4_work_data   (work_data[4]),
    .port4_cmd_valid   (cmd_valid[4]),
    .port4_cmd_ready   (cmd_ready[4]),
    .port4_cmd_data    (cmd_data[4]),
    .port5_work_valid  (work_valid[5]),
    .port5_work_ready  (work_ready[5]),
    .port5_work_data   (work_data[5]),
    .port5_cmd_valid   (cmd_valid[5]),
    .port5_cmd_ready   (cmd_ready[5]),
    .port5_cmd_data    (cmd_data[5]),
    .port6_work_valid  (work_valid[6]),
    .port6_work_ready  (work_ready[6]),
    .port6_work_data   (work_data[6]),
    .port6_cmd_valid   (cmd_valid[6]),
    .port6_cmd_ready   (cmd_ready[6]),
    .port6_cmd_data    (cmd_data[6]),
    .port7_work_valid  (work_valid[7]),
    .port7_work_ready  (work_ready[7]),
    .port7_work_data   (work_data[7]),
    .port7_cmd_valid   (cmd_valid[7]),
    .port7_cmd_ready   (cmd_ready[7]),
    .port7_cmd_data    (cmd_data[7]),
    .port8_work_valid  (work_valid[8]),
    .port8_work_ready  (work_ready[8]),
    .port8_work_data   (work_data[8]),
    .port8_cmd_valid   (cmd_valid[8]),
    .port8_cmd_ready   (cmd_ready[8]),
    .port8_cmd_data    (cmd_data[8]),
    .port9_work_valid  (work_valid[9]),
    .port9_work_ready  (work_ready[9]),
    .port9_work_data   (work_data[9]),
    .port9_cmd_valid   (cmd_valid[9]),
    .port9_cmd_ready   (cmd_ready[9]),
    .port9_cmd_data    (cmd_data[9]),
    .port10_work_valid (work_valid[10]),
    .port10_work_ready (work_ready[10]),
    .port10_work_data  (work_data[10]),
    .port10_cmd_valid  (cmd_valid[10]),
    .port10_cmd_ready  (cmd_ready[10]),
    .port10_cmd_data   (cmd_data[10]),
    .port11_work_valid (work_valid[11]),
    .port11_work_ready (work_ready[11]),
    .port11_work_data  (work_data[11]),
    .port11_cmd_valid  (cmd_valid[11]),
    .port11_cmd_ready  (cmd_ready[11]),
    .port11_cmd_data   (cmd_data[11]),
    .port12_work_valid (work_valid[12]),
    .port12_work_ready (work_ready[12]),
    .port12_work_data  (work_data[12]),
    .port12_cmd_valid  (cmd_valid[12]),
    .port12_cmd_ready  (cmd_ready[12]),
    .port12_cmd_data   (cmd_data[12]),
    .port13_work_valid (work_valid[13]),
    .port13_work_ready (work_ready[13]),
    .port13_work_data  (work_data[13]),
    .port13_cmd_valid  (cmd_valid[13]),
    .port13_cmd_ready  (cmd_ready[13]),
    .port13_cmd_data   (cmd_data[13]),
    .port14_work_valid (work_valid[14]),
    .port14_work_ready (work_ready[14]),
    .port14_work_data  (work_data[14]),
    .port14_cmd_valid  (cmd_valid[14]),
    .port14_cmd_ready  (cmd_ready[14]),
    .port14_cmd_data   (cmd_data[14]),
    .port15_work_valid (work_valid[15]),
    .port15_work_ready (work_ready[15]),
    .port15_work_data  (work_data[15]),
    .port15_cmd_valid  (cmd_valid[15]),
    .port15_cmd_ready  (cmd_ready[15]),
    .port15_cmd_data   (cmd_data[15]),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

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

  // ===========================================================================
  // Run state
  // ===========================================================================
  string test_name = "workload";
  int    failures  = 0;
  int    cycle     = 0;
  int    max_cycles = 400000;
  // Random streams: the sequence, the word generator, the port models and
  // the data on idle inputs each draw from their own, so that a change of
  // timing in one does not reshuffle the others.
  localparam int R_SEQUENCE = 0;
  localparam int R_WORDS    = 1;
  localparam int R_PORTS    = 2;
  localparam int R_IDLE     = 3;
  longint unsigned random_state [4];

  function automatic int unsigned rand32(int stream = R_SEQUENCE);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 7;
    random_state[stream] ^= random_state[stream] << 17;
    return random_state[stream][47:16];
  endfunction

  function automatic logic [63:0] rand64(int stream = R_SEQUENCE);
    logic [63:0] value;
    value[63:32] = rand32(stream);
    value[31:0] = rand32(stream);
    return value;
  endfunction

  function automatic int rand_range(int low, int high, int stream = R_SEQUENCE);
    if (high <= low) return low;
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille, int stream = R_SEQUENCE);
    return (rand32(stream) % 1000) < per_mille;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= MAX_FAILS) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    end
  endtask

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================
  // records: accepted unicast descriptors and multicast parents
  logic [63:0] rec_desc     [MAX_RECORDS];
  logic [63:0] rec_word     [MAX_RECORDS];
  logic        rec_mcast    [MAX_RECORDS];
  logic [15:0] rec_pending  [MAX_RECORDS];
  int          rec_alive    [MAX_RECORDS];
  int          rec_next     [MAX_RECORDS];
  longint      rec_key      [MAX_RECORDS];
  int          rec_cycle    [MAX_RECORDS];
  int          record_count = 0;
  int          record_base  = 0;
  int          buffer_count = 0;
  int          record_of [logic [25:0]];
  int          key_last   [longint];
  int          key_oldest [longint];

  // entries by handle
  logic        e_valid       [NH];
  int          e_port        [NH];
  int          e_record      [NH];
  int          e_state       [NH];
  logic        e_in_list     [NH];
  logic        e_holds       [NH];
  logic [31:0] e_held_tag    [NH];
  logic [31:0] e_wait_tag    [NH];
  int          e_wait_cycle  [NH];
  logic        e_wait_first  [NH];
  logic        e_wait_surely [NH];
  logic        e_probe       [NH];
  int          e_deliver     [NH];
  int          e_plan_hold   [NH];
  int          e_action      [NH];
  int          e_action_cycle [NH];
  int          e_complete_at [NH];
  int          e_freed       [NH];
  int          e_switches    [NH];
  logic [31:0] e_switch_tag  [NH];
  logic [63:0] e_word        [NH];

  int          holder [logic [31:0]];
  int          last_handle_of [logic [29:0]];
  int          named_before [NP][NH];
  int          early_named = 0;
  int          last_completed [NP];

  // port shadows and models
  logic [15:0] port_mask      [NP];
  int          port_limit     [NP];
  logic [15:0] mask_allowed   [NP];
  int          limit_allowed  [NP];
  int          held_count     [NP];
  logic [47:0] cq_word        [NP][CMD_DEPTH];
  int          cq_head        [NP];
  int          cq_count       [NP];
  bit          manual         [NP];
  int          ready_off_until [NP];
  int          paused_until   [NP];
  int          pause_pm       [NP];
  int          pause_max      [NP];
  int          hold_min       [NP];
  int          hold_max       [NP];
  int          switch_pm      [NP];
  int          second_pm      [NP];
  int          lead_min       [NP];
  int          lead_max       [NP];
  int          atomic_hold    [NP];
  int          cmd_gap_pm     [NP];
  int          bad_cmd_pm     [NP];
  int          deliveries     [NP];

  logic [63:0] group_word  [256];
  bit          group_known [256];

  // ingress
  logic [79:0] ing_queue [$];
  bit          ing_gap_pm_on = 0;
  int          ing_gap_pm = 0;
  int          mcast_block_until = 0;
  int          early_words = 0;

  // expected register values
  longint      exp_enqueue = 0;
  int          pending_deliveries = 0;
  longint      exp_replicas = 0;
  bit          trace = 0;
  longint      exp_dequeue = 0;
  int          exp_error [NUM_ERRORS];
  int          epoch = 0;

  // reset and initialization tracking
  bit          checks_on = 0;
  bit          in_init = 1;
  int          release_cycle = 0;
  int          ready_cycle = 0;
  int          init_length = 0;
  bit          bist_quiet = 0;
  int          work_seen_cycle = 0;

  // atomic tag set of the port models
  logic [31:0] atomic_tags [64];
  int          atomic_tag_count = 0;

  // ===========================================================================
  // Statistics
  // ===========================================================================
  bit          window_on = 0;
  int          window_first_enq = -1;
  int          window_last_enq = -1;
  longint      window_enqueues = 0;
  longint      window_enq_pending = 0;
  int          window_first_deq = -1;
  int          window_last_deq = -1;
  longint      window_dequeues = 0;
  int          window_start = NEVER;
  int          window_end = NEVER;
  longint      hold_sum = 0;
  longint      hold_count = 0;
  real         extra_average = 0.0;
  int          hold_target = 467;
  int          hold_spread = 46;
  bit          adaptive_hold = 0;
  int          max_grant_latency = 0;
  bit          probe_idle = 0;
  int          probe_grants = 0;
  longint      group_dequeues [16];
  int          group_first_deq [16];
  int          group_last_deq [16];
  int          last_progress = 0;
  longint      total_transfers = 0;

  // transfer record of a repeated stream: cycle from ready, times 64, plus the pin
  bit          record_on = 0;
  int          transfer_record [$];

  // ===========================================================================
  // Helpers of the scoreboard
  // ===========================================================================
  function automatic longint key_of(logic [63:0] descriptor, logic mcast);
    logic [3:0] group;
    group = mcast ? 4'd0 : descriptor[29:26];
    return longint'({27'd0, descriptor[63:32], mcast, group});
  endfunction

  function automatic int popcount16(logic [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

  function automatic bit in_list_type(logic [1:0] tag_type);
    return tag_type == TAG_ORDERED || tag_type == TAG_ATOMIC;
  endfunction

  // A place leaves its list; the oldest place of its key moves past every
  // place that has left.
  task automatic leave_place(int record);
    longint key;
    int oldest;
    if (rec_alive[record] <= 0) begin
      fail($sformatf("record %0d leaves its list twice", record));
      return;
    end
    rec_alive[record]--;
    if (rec_alive[record] != 0) return;
    key = rec_key[record];
    if (!key_oldest.exists(key)) return;
    oldest = key_oldest[key];
    while (oldest >= 0 && rec_alive[oldest] == 0) oldest = rec_next[oldest];
    key_oldest[key] = oldest;
  endtask

  function automatic bit place_at_head(int record);
    longint key;
    key = rec_key[record];
    if (!key_oldest.exists(key)) return 1'b1;
    return key_oldest[key] < 0 || key_oldest[key] >= record;
  endfunction

  function automatic int saturate16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  task automatic count_error(int which);
    exp_error[which] = saturate16(exp_error[which] + 1);
  endtask

  // ===========================================================================
  // Ingress acceptance
  // ===========================================================================
  task automatic accept_ingress(logic [79:0] word);
    logic [63:0] descriptor;
    logic [7:0]  mcast;
    logic [63:0] table_word;
    logic [15:0] members;
    int record;
    int enqueues;
    descriptor = word[63:0];
    mcast = word[71:64];

    if (word[79:72] != descriptor_parity(descriptor)) begin
      count_error(ERR_PARITY);
      return;
    end
    if (descriptor[31:30] == TAG_GRANT || (mcast != 8'd0 && descriptor[31:30] == TAG_ATOMIC)) begin
      count_error(ERR_FORMAT);
      return;
    end

    members = 16'h0001;
    table_word = '0;
    if (mcast != 8'd0) begin
      if (!group_known[mcast]) fail($sformatf("bench sent multicast group %0d before writing it", mcast));
      table_word = group_word[mcast];
      members = group_members(table_word);
      if (members == 16'd0) begin
        count_error(ERR_EMPTY_GROUP);
        return;
      end
      mcast_block_until = cycle + 4 * (popcount16(members) - 1);
    end

    if (record_count >= MAX_RECORDS) begin
      fail("bench record table full");
      return;
    end
    record = record_count;
    record_count++;
    if (record_of.exists(descriptor[25:0]) && record_of[descriptor[25:0]] >= record_base
        && rec_pending[record_of[descriptor[25:0]]] != 0) begin
      fail($sformatf("bench reused buffer handle %h", descriptor[25:0]));
    end
    record_of[descriptor[25:0]] = record;
    rec_desc[record]    = descriptor;
    rec_word[record]    = table_word;
    rec_mcast[record]   = mcast != 8'd0;
    rec_pending[record] = members;
    rec_next[record]    = -1;
    rec_cycle[record]   = cycle;
    rec_key[record]     = key_of(descriptor, mcast != 8'd0);
    enqueues = popcount16(members);

    // An ATOMIC arrival counts as switched from its dispatch, so it holds no
    // place that later entries wait for; its own grant still waits for the
    // places ahead of it.
    if (descriptor[31:30] == TAG_ORDERED) begin
      rec_alive[record] = enqueues;
      if (key_last.exists(rec_key[record]) && key_last[rec_key[record]] >= record_base) begin
        rec_next[key_last[rec_key[record]]] = record;
      end
      key_last[rec_key[record]] = record;
      if (!key_oldest.exists(rec_key[record]) || key_oldest[rec_key[record]] < 0) begin
        key_oldest[rec_key[record]] = record;
      end
    end else begin
      rec_alive[record] = 0;
    end
    exp_enqueue += longint'(enqueues);
    pending_deliveries += enqueues;
    if (mcast != 8'd0) exp_replicas += longint'(enqueues);
    if (trace) $display("trace %0d: accept record %0d word %h members %h", cycle, record, word, members);
    if (window_on) begin
      if (window_first_enq < 0) begin
        window_first_enq = cycle;
        window_enq_pending = 0;
      end else if (cycle < window_end) begin
        window_enqueues += window_enq_pending;
        window_last_enq = cycle;
      end
      if (cycle < window_end) window_enq_pending = longint'(enqueues);
    end
  endtask

  // ===========================================================================
  // Work output: deliveries and grants
  // ===========================================================================
  task automatic plan_after_delivery(int handle, int port);
    int hold;
    int lead;
    if (manual[port]) begin
      e_action[handle] = A_NONE;
      return;
    end
    if (adaptive_hold) begin
      hold = hold_target - int'(extra_average);
      hold = rand_range(hold - hold_spread, hold + hold_spread, R_PORTS);
      if (hold < 8) hold = 8;
    end else begin
      hold = rand_range(hold_min[port], hold_max[port], R_PORTS);
    end
    e_plan_hold[handle] = hold;
    e_complete_at[handle] = cycle + hold;
    e_switches[handle] = 0;
    if (e_word[handle][31:30] == TAG_ATOMIC) begin
      e_complete_at[handle] = cycle + rand_range(1, atomic_hold[port], R_PORTS);
      if (atomic_hold[port] == 0) e_complete_at[handle] = cycle + hold;
      e_action[handle] = A_COMPLETE;
      e_action_cycle[handle] = e_complete_at[handle];
      if (chance(second_pm[port], R_PORTS) && atomic_tag_count > 0) begin
        e_switches[handle] = 1;
        e_switch_tag[handle] = atomic_tags[rand_range(0, atomic_tag_count - 1, R_PORTS)];
        e_action[handle] = A_SWITCH;
        e_action_cycle[handle] = cycle + rand_range(1, 8, R_PORTS);
        e_complete_at[handle] = cycle + hold;
      end
      return;
    end
    if (chance(switch_pm[port], R_PORTS) && atomic_tag_count > 0) begin
      lead = rand_range(lead_min[port], lead_max[port], R_PORTS);
      if (lead > hold - 1) lead = hold - 1;
      e_switches[handle] = chance(second_pm[port], R_PORTS) ? 2 : 1;
      e_switch_tag[handle] = atomic_tags[rand_range(0, atomic_tag_count - 1, R_PORTS)];
      e_action[handle] = A_SWITCH;
      e_action_cycle[handle] = cycle + hold - lead;
    end else begin
      e_action[handle] = A_COMPLETE;
      e_action_cycle[handle] = e_complete_at[handle];
    end
  endtask

  task automatic plan_after_grant(int handle, int port);
    if (manual[port]) begin
      e_action[handle] = A_NONE;
      return;
    end
    if (e_switches[handle] > 1) begin
      e_switches[handle]--;
      e_switch_tag[handle] = atomic_tags[rand_range(0, atomic_tag_count - 1, R_PORTS)];
      e_action[handle] = A_SWITCH;
      e_action_cycle[handle] = cycle + rand_range(2, 12, R_PORTS);
    end else begin
      e_action[handle] = A_COMPLETE;
      e_action_cycle[handle] = cycle + rand_range(2, 10, R_PORTS);
      if (e_action_cycle[handle] < e_complete_at[handle]) e_action_cycle[handle] = e_complete_at[handle];
    end
  endtask

  task automatic count_dequeue(int group);
    exp_dequeue++;
    if (window_on) begin
      if (window_first_deq < 0) begin
        window_first_deq = cycle;
      end else if (cycle < window_end) begin
        window_dequeues++;
        window_last_deq = cycle;
      end
    end
    if (group_first_deq[group] < 0) group_first_deq[group] = cycle;
    else begin
      group_dequeues[group]++;
      group_last_deq[group] = cycle;
    end
  endtask

  task automatic take_grant(int port, logic [71:0] word);
    int handle;
    logic [31:0] tag;
    int record;
    handle = int'(word[71:64]);
    tag = word[63:32];
    if (handle >= NH || !e_valid[handle] || e_port[handle] != port) begin
      fail($sformatf("port %0d: grant for handle %0d that the port does not hold", port, handle));
      return;
    end
    if (e_state[handle] != S_SWITCH_WAIT) begin
      fail($sformatf("port %0d: grant for handle %0d with no SWITCH waiting", port, handle));
      return;
    end
    if (tag != e_wait_tag[handle]) begin
      fail($sformatf("port %0d: grant for handle %0d names tag %h, SWITCH asked for %h", port, handle, tag, e_wait_tag[handle]));
    end
    if (word[29:0] != 30'd0) begin
      fail($sformatf("port %0d: grant word bits 29:0 are %h, not 0", port, word[29:0]));
    end
    if (holder.exists(tag)) begin
      fail($sformatf("port %0d: tag %h granted to handle %0d while handle %0d holds it", port, tag, handle, holder[tag]));
    end
    record = e_record[handle];
    if (e_wait_first[handle]) begin
      if (!place_at_head(record)) begin
        fail($sformatf("port %0d: handle %0d granted while an earlier entry of its list (record %0d) has not left",
                       port, handle, key_oldest[rec_key[record]]));
      end
      for (int other = 0; other < NH; other++) begin
        if (other != handle && e_valid[other] && e_state[other] == S_SWITCH_WAIT && e_wait_tag[other] == tag
            && e_wait_first[other] && rec_key[e_record[other]] == rec_key[record] && e_record[other] < record) begin
          fail($sformatf("port %0d: handle %0d granted tag %h ahead of handle %0d, which is earlier in its list",
                         port, handle, tag, other));
        end
      end
    end
    if (e_wait_surely[handle]) begin
      for (int other = 0; other < NH; other++) begin
        if (other != handle && e_valid[other] && e_state[other] == S_SWITCH_WAIT && e_wait_tag[other] == tag
            && e_wait_surely[other] && e_wait_cycle[other] < e_wait_cycle[handle]) begin
          fail($sformatf("port %0d: SWITCH of handle %0d to tag %h (cycle %0d) granted before the SWITCH of handle %0d (port %0d, cycle %0d)",
                         port, handle, tag, e_wait_cycle[handle], other, e_port[other], e_wait_cycle[other]));
        end
      end
    end
    if (e_probe[handle]) begin
      probe_grants++;
      if (cycle - e_wait_cycle[handle] > max_grant_latency) max_grant_latency = cycle - e_wait_cycle[handle];
      if (probe_idle && cycle - e_wait_cycle[handle] > SWITCH_GRANT_MAX) begin
        fail($sformatf("port %0d: uncontended SWITCH of handle %0d in an idle block granted %0d cycles after the command",
                       port, handle, cycle - e_wait_cycle[handle]));
      end
      e_probe[handle] = 1'b0;
    end
    holder[tag] = handle;
    e_holds[handle] = 1'b1;
    e_held_tag[handle] = tag;
    e_state[handle] = S_HELD;
    plan_after_grant(handle, port);
  endtask

  task automatic take_delivery(int port, logic [71:0] word);
    int handle;
    int record;
    logic [25:0] buffer;
    logic [63:0] expected;
    logic [3:0] group;
    handle = int'(word[71:64]);
    buffer = word[25:0];
    if (handle >= NH) begin
      fail($sformatf("port %0d: delivery with handle %0d, not below %0d", port, handle, NH));
      return;
    end
    if (e_valid[handle]) begin
      fail($sformatf("port %0d: delivery reuses handle %0d, still held by port %0d", port, handle, e_port[handle]));
      return;
    end
    if (e_freed[handle] == cycle) begin
      fail($sformatf("port %0d: delivery reuses handle %0d at the edge of its COMPLETE", port, handle));
    end
    if (!record_of.exists(buffer) || record_of[buffer] < record_base) begin
      fail($sformatf("port %0d: delivery of buffer %h that no accepted descriptor carries", port, buffer));
      return;
    end
    record = record_of[buffer];
    if (!rec_pending[record][rec_mcast[record] ? port : 0]) begin
      if (!rec_mcast[record]) begin
        fail($sformatf("port %0d: buffer %h (record %0d) delivered a second time", port, buffer, record));
      end else begin
        fail($sformatf("port %0d: replica of buffer %h (record %0d, group word %h) not owed to this port, ports still owed %h",
                       port, buffer, record, rec_word[record], rec_pending[record]));
      end
      return;
    end
    if (rec_mcast[record]) begin
      expected = {rec_desc[record][63:30], 1'b0, group_copy_index(rec_word[record], port), rec_desc[record][25:0]};
      rec_pending[record][port] = 1'b0;
      group = 4'd0;
    end else begin
      expected = rec_desc[record];
      group = rec_desc[record][29:26];
      if (!mask_allowed[port][group]) begin
        fail($sformatf("port %0d: delivery of group %0d, which its mask %h does not hold", port, group, mask_allowed[port]));
      end
      rec_pending[record] = 16'd0;
    end
    if (word[63:0] != expected) begin
      fail($sformatf("port %0d: delivery word %h, expected %h", port, word[63:0], expected));
    end
    if (held_count[port] + 1 > limit_allowed[port]) begin
      fail($sformatf("port %0d: delivery makes %0d entries held, over the limit %0d", port, held_count[port] + 1, limit_allowed[port]));
    end
    held_count[port]++;
    deliveries[port]++;
    pending_deliveries--;
    count_dequeue(int'(rec_desc[record][29:26]));

    last_handle_of[{buffer, 4'(port)}] = handle;
    if (cycle - named_before[port][handle] < 16) begin
      if (early_named < 4) begin
        $display("bench: port %0d was given handle %0d %0d cycles after a command named it, which counts as a handle error",
                 port, handle, cycle - named_before[port][handle]);
      end
      early_named++;
    end
    if (trace) $display("trace %0d: port %0d delivery handle %0d record %0d word %h", cycle, port, handle, record, word);
    e_valid[handle]       = 1'b1;
    e_port[handle]        = port;
    e_record[handle]      = record;
    e_state[handle]       = S_HELD;
    e_in_list[handle]     = in_list_type(word[31:30]);
    e_holds[handle]       = 1'b0;
    e_probe[handle]       = 1'b0;
    e_deliver[handle]     = cycle;
    e_word[handle]        = word[63:0];
    e_switches[handle]    = 0;
    e_plan_hold[handle]   = 0;

    if (word[31:30] == TAG_ATOMIC) begin
      if (holder.exists(word[63:32])) begin
        fail($sformatf("port %0d: ATOMIC arrival of tag %h delivered while handle %0d holds it", port, word[63:32], holder[word[63:32]]));
      end
      if (!place_at_head(record)) begin
        fail($sformatf("port %0d: ATOMIC arrival (record %0d) delivered while an earlier entry of its list has not left", port, record));
      end
      holder[word[63:32]] = handle;
      e_holds[handle] = 1'b1;
      e_held_tag[handle] = word[63:32];
      e_in_list[handle] = 1'b0;
    end
    plan_after_delivery(handle, port);
  endtask

  // ===========================================================================
  // Command input
  // ===========================================================================
  task automatic release_tag(int handle);
    if (e_holds[handle]) begin
      if (holder.exists(e_held_tag[handle]) && holder[e_held_tag[handle]] == handle) holder.delete(e_held_tag[handle]);
      e_holds[handle] = 1'b0;
    end
  endtask

  task automatic take_command(int port, logic [47:0] word);
    logic [1:0] opcode;
    int handle;
    int hold;
    opcode = word[1:0];
    handle = int'(word[9:2]);
    if (trace) $display("trace %0d: port %0d command %h", cycle, port, word);
    if (word[47:44] != command_check(word[43:0])) begin
      count_error(ERR_COMMAND);
      return;
    end
    if (opcode == 2'b00 || opcode == 2'b11 || (opcode == CMD_SWITCH && word[11:10] != TAG_ATOMIC)) begin
      count_error(ERR_COMMAND);
      return;
    end
    if (handle >= NH || !e_valid[handle] || e_port[handle] != port) begin
      count_error(ERR_HANDLE);
      if (handle < NH) named_before[port][handle] = cycle;
      return;
    end
    if (e_state[handle] == S_SWITCH_WAIT) begin
      count_error(ERR_STATE);
      return;
    end

    if (opcode == CMD_COMPLETE) begin
      release_tag(handle);
      if (e_in_list[handle]) leave_place(e_record[handle]);
      hold = cycle - e_deliver[handle];
      if (e_plan_hold[handle] > 0) begin
        extra_average = extra_average * 0.98 + real'(hold - e_plan_hold[handle]) * 0.02;
      end
      if (e_deliver[handle] >= window_start && e_deliver[handle] < window_end) begin
        hold_sum += longint'(hold);
        hold_count++;
      end
      e_valid[handle] = 1'b0;
      e_freed[handle] = cycle;
      last_completed[port] = handle;
      e_action[handle] = A_NONE;
      held_count[port]--;
    end else begin
      release_tag(handle);
      e_wait_first[handle] = e_in_list[handle];
      e_wait_surely[handle] = !e_in_list[handle];
      if (e_in_list[handle]) leave_place(e_record[handle]);
      e_in_list[handle] = 1'b0;
      e_wait_tag[handle] = word[43:12];
      e_wait_cycle[handle] = cycle;
      e_state[handle] = S_SWITCH_WAIT;
      e_action[handle] = A_NONE;
    end
  endtask

  function automatic bit push_command(int port, logic [47:0] word);
    if (cq_count[port] >= CMD_DEPTH) return 1'b0;
    cq_word[port][(cq_head[port] + cq_count[port]) % CMD_DEPTH] = word;
    cq_count[port]++;
    return 1'b1;
  endfunction

  // Queued port actions become command words
  task automatic run_actions();
    int port;
    for (int handle = 0; handle < NH; handle++) begin
      if (e_valid[handle] && e_action[handle] != A_NONE && e_action_cycle[handle] <= cycle) begin
        port = e_port[handle];
        if (e_action[handle] == A_SWITCH) begin
          if (push_command(port, make_switch(8'(handle), e_switch_tag[handle]))) begin
            e_state[handle] = S_SWITCH_QUEUED;
            e_action[handle] = A_NONE;
          end
        end else begin
          if (push_command(port, make_complete(8'(handle)))) begin
            e_state[handle] = S_COMPLETE_QUEUED;
            e_action[handle] = A_NONE;
          end
        end
      end
    end
  endtask

  // Occasional malformed commands, and well-formed ones naming a handle that
  // the port does not hold (which can be one on its way to the port)
  task automatic inject_bad_commands();
    logic [47:0] word;
    int kind;
    int flip;
    int handle;
    for (int port = 0; port < NP; port++) begin
      if (bad_cmd_pm[port] > 0 && chance(bad_cmd_pm[port], R_PORTS) && cq_count[port] == 0) begin
        kind = rand_range(0, 7, R_PORTS);
        case (kind)
          0: begin
            word = make_complete(8'(rand_range(0, 255, R_PORTS)));
            flip = rand_range(0, 3, R_PORTS);
            word[44 + flip] = !word[44 + flip];
          end
          1: begin
            flip = rand_range(0, 1, R_PORTS) * 3;
            handle = rand_range(0, 255, R_PORTS);
            word = make_command(2'(flip), 8'(handle), 2'b01, rand32(R_PORTS));
          end
          2: begin
            flip = rand_range(0, 1, R_PORTS) * 2;
            handle = rand_range(0, 255, R_PORTS);
            word = make_command(CMD_SWITCH, 8'(handle), 2'(flip), rand32(R_PORTS));
          end
          3: word = make_complete(8'(NH + rand_range(0, 255 - NH, R_PORTS)));
          // the handle that this port completed last, which the block may
          // already have given to a new entry on its way to the port
          6, 7: begin
            handle = last_completed[port];
            if (e_valid[handle] && e_port[handle] == port) handle = NH;
            word = kind == 6 ? make_complete(8'(handle)) : make_switch(8'(handle), rand32(R_PORTS));
          end
          default: begin
            handle = rand_range(0, NH - 1, R_PORTS);
            if (e_valid[handle] && e_port[handle] == port) handle = NH;
            word = kind == 4 ? make_complete(8'(handle)) : make_switch(8'(handle), rand32(R_PORTS));
          end
        endcase
        void'(push_command(port, word));
      end
    end
  endtask

  // ===========================================================================
  // Workload generator
  // ===========================================================================
  bit          gen_enable = 0;
  int          gen_mcast_pm = 0;
  int          gen_untagged_pm = 0;
  int          gen_atomic_pm = 0;
  int          gen_hot_pm = 0;
  int          gen_hot_count = 0;
  logic [31:0] hot_tags [256];
  logic [7:0]  gen_mcast_groups [64];
  int          gen_mcast_group_count = 0;
  logic [15:0] gen_group_set = 16'hFFFF;
  int          gen_bad_pm = 0;
  int          gen_backlog_max = 0;

  function automatic logic [31:0] pick_tag();
    if (gen_hot_count > 0 && chance(gen_hot_pm, R_WORDS)) return hot_tags[rand_range(0, gen_hot_count - 1, R_WORDS)];
    return rand32(R_WORDS);
  endfunction

  function automatic logic [25:0] next_buffer();
    buffer_count++;
    return buffer_of_record(buffer_count);
  endfunction

  function automatic logic [3:0] pick_group();
    logic [3:0] group;
    for (int attempt = 0; attempt < 64; attempt++) begin
      group = 4'(rand32(R_WORDS));
      if (gen_group_set[group]) return group;
    end
    for (int g = 0; g < 16; g++) if (gen_group_set[g]) return 4'(g);
    return 4'd0;
  endfunction

  task automatic generate_word();
    logic [31:0] tag;
    logic [3:0] group;
    logic [1:0] tag_type;
    logic [7:0] mcast;
    logic [63:0] descriptor;
    logic [79:0] word;
    int roll;
    roll = rand_range(0, 999, R_WORDS);
    tag_type = TAG_ORDERED;
    if (roll < gen_untagged_pm) tag_type = TAG_UNTAGGED;
    else if (roll < gen_untagged_pm + gen_atomic_pm) tag_type = TAG_ATOMIC;
    mcast = 8'd0;
    if (gen_mcast_group_count > 0 && chance(gen_mcast_pm, R_WORDS)) begin
      mcast = gen_mcast_groups[rand_range(0, gen_mcast_group_count - 1, R_WORDS)];
    end
    if (mcast != 8'd0 && tag_type == TAG_ATOMIC) tag_type = TAG_ORDERED;
    tag = tag_type == TAG_ATOMIC ? rand32(R_WORDS) : pick_tag();
    group = mcast != 0 ? 4'(rand32(R_WORDS)) : pick_group();
    descriptor = make_descriptor(tag, tag_type, group, next_buffer());
    word = make_ingress(descriptor, mcast);
    if (gen_bad_pm > 0 && chance(gen_bad_pm, R_WORDS)) begin
      if (chance(500, R_WORDS)) begin
        roll = rand_range(0, 7, R_WORDS);
        word[72 + roll] = !word[72 + roll];
      end
      else begin
        word[31:30] = TAG_GRANT;
        word[79:72] = descriptor_parity(word[63:0]);
      end
    end
    ing_queue.push_back(word);
  endtask

  // ===========================================================================
  // Per-cycle engine
  // ===========================================================================
  logic          ing_fire = 1'b0;
  logic [NP-1:0] work_fire = '0;
  logic [NP-1:0] cmd_fire = '0;

  task automatic drive_inputs();
    // ingress: valid and data are held until the transfer
    if (ing_valid && ing_fire) ing_valid = 1'b0;
    if (!ing_valid) begin
      if (ing_queue.size() > 0 && !(ing_gap_pm > 0 && chance(ing_gap_pm, R_PORTS))) begin
        ing_valid = 1'b1;
        ing_data = ing_queue[0];
      end else begin
        ing_data[79:16] = rand64(R_IDLE);
        ing_data[15:0] = 16'(rand32(R_IDLE));
      end
    end

    for (int port = 0; port < NP; port++) begin
      if (cmd_valid[port] && cmd_fire[port]) cmd_valid[port] = 1'b0;
      if (!cmd_valid[port]) begin
        if (cq_count[port] > 0 && !(cmd_gap_pm[port] > 0 && chance(cmd_gap_pm[port], R_PORTS))) begin
          cmd_valid[port] = 1'b1;
          cmd_data[port] = cq_word[port][cq_head[port]];
        end else begin
          cmd_data[port] = 48'(rand64(R_IDLE));
        end
      end

      if (cycle < ready_off_until[port] || cycle < paused_until[port]) begin
        work_ready[port] = 1'b0;
      end else if (pause_pm[port] > 0 && chance(pause_pm[port], R_PORTS)) begin
        paused_until[port] = cycle + rand_range(1, pause_max[port], R_PORTS);
        work_ready[port] = 1'b0;
      end else begin
        work_ready[port] = 1'b1;
      end
    end
  endtask

  task automatic flush_scoreboard();
    epoch++;
    record_base = record_count;
    key_last.delete();
    key_oldest.delete();
    holder.delete();
    for (int handle = 0; handle < NH; handle++) begin
      e_valid[handle] = 1'b0;
      e_action[handle] = A_NONE;
    end
    for (int port = 0; port < NP; port++) begin
      held_count[port] = 0;
      // a command already offered stays valid; the rest are dropped
      cq_count[port] = cmd_valid[port] ? 1 : 0;
      port_mask[port] = PORT_CONFIG_RESET[15:0];
      port_limit[port] = int'(PORT_CONFIG_RESET[19:16]);
      mask_allowed[port] = port_mask[port];
      limit_allowed[port] = port_limit[port];
    end
    exp_enqueue = 0;
    pending_deliveries = 0;
    exp_replicas = 0;
    exp_dequeue = 0;
    for (int i = 0; i < NUM_ERRORS; i++) exp_error[i] = 0;
    mcast_block_until = 0;
  endtask

  task automatic check_quiet(string why);
    if (ing_ready !== 1'b0) fail($sformatf("ing_ready is %b %s", ing_ready, why));
    for (int port = 0; port < NP; port++) begin
      if (work_valid[port] !== 1'b0) fail($sformatf("port %0d work_valid is %b %s", port, work_valid[port], why));
      if (cmd_ready[port] !== 1'b0) fail($sformatf("port %0d cmd_ready is %b %s", port, cmd_ready[port], why));
    end
  endtask

  task automatic step();
    bit any_ready;
    cycle++;
    drive_inputs();
    ing_fire = 1'b0;
    work_fire = '0;
    cmd_fire = '0;

    // outputs in reset and initialization
    if (checks_on) begin
      if ($isunknown(ing_ready) || $isunknown(work_valid) || $isunknown(cmd_ready)) begin
        fail($sformatf("unknown handshake output: ing_ready %b work_valid %b cmd_ready %b", ing_ready, work_valid, cmd_ready));
      end
      for (int port = 0; port < NP; port++) begin
        if (work_valid[port] === 1'b1 && $isunknown(work_data[port])) fail($sformatf("port %0d work_data unknown while valid", port));
      end
    end
    if (!rst_n) begin
      if (!in_init) begin
        in_init = 1'b1;
        flush_scoreboard();
      end
      release_cycle = cycle + 1;
      if (checks_on) check_quiet("while rst_n is asserted");
      return;
    end
    if (in_init) begin
      any_ready = ing_ready === 1'b1 || (|cmd_ready) === 1'b1;
      if (!any_ready) begin
        if (checks_on) check_quiet(bist_quiet ? "during BIST" : "during initialization");
        if (checks_on && !bist_quiet && cycle - release_cycle > INIT_CYCLES + 8) begin
          fail($sformatf("initialization not finished %0d cycles after the reset release", cycle - release_cycle));
          release_cycle = cycle;
        end
        return;
      end
      // the end of a BIST run is seen here first, the TAP poll comes later
      bist_quiet = 1'b0;
      in_init = 1'b0;
      ready_cycle = cycle;
      init_length = cycle - release_cycle;
      if (checks_on) begin
        if ((&cmd_ready) !== 1'b1 || ing_ready !== 1'b1) begin
          fail($sformatf("initialization ends with ing_ready %b and cmd_ready %h not all high together", ing_ready, cmd_ready));
        end
        if (|work_valid) fail("work_valid high at the end of initialization");
      end
    end

    // transfers at the coming edge
    ing_fire = ing_valid && ing_ready === 1'b1;
    work_fire = work_valid & work_ready;
    cmd_fire = cmd_valid & cmd_ready;

    if (record_on) begin
      for (int port = 0; port < NP; port++) begin
        if (cmd_fire[port]) transfer_record.push_back((cycle - ready_cycle) * 64 + 16 + port);
        if (work_fire[port]) transfer_record.push_back((cycle - ready_cycle) * 64 + port);
      end
      if (ing_fire) transfer_record.push_back((cycle - ready_cycle) * 64 + 63);
    end

    // A command that crosses the pins at the edge of a work word was sent
    // before the port saw that word, so commands are judged first.
    for (int port = 0; port < NP; port++) begin
      if (cmd_fire[port]) begin
        take_command(port, cmd_data[port]);
        cq_head[port] = (cq_head[port] + 1) % CMD_DEPTH;
        cq_count[port]--;
        total_transfers++;
        last_progress = cycle;
      end
    end
    for (int port = 0; port < NP; port++) begin
      if (work_fire[port]) begin
        if (work_data[port][31:30] == TAG_GRANT) take_grant(port, work_data[port]);
        else take_delivery(port, work_data[port]);
        total_transfers++;
        last_progress = cycle;
      end
    end
    if (ing_fire) begin
      if (cycle < mcast_block_until) begin
        if (early_words == 0) begin
          fail($sformatf("ingress accepted a word %0d cycles before the last replica can have been issued", mcast_block_until - cycle));
        end
        early_words++;
      end
      accept_ingress(ing_data);
      void'(ing_queue.pop_front());
      total_transfers++;
      last_progress = cycle;
    end

    // port models and generator
    run_actions();
    inject_bad_commands();
    if (gen_enable && ing_queue.size() < 2 && (gen_backlog_max == 0 || pending_deliveries < gen_backlog_max)) generate_word();
  endtask

  always @(posedge clk) begin
    #(period_ns * 0.2);
    rst_n = core_reset_level;
    #(period_ns * 0.1);
    step();
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("BENCH FAIL %s: watchdog, run longer than %0d cycles", test_name, max_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (failures > MAX_FAILS) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ===========================================================================
  // Sequencer helpers
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_read_body(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb.read(address, data, error);
    if (error) fail($sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  task automatic reg_write_body(logic [11:0] address, logic [31:0] data);
    bit error;
    apb.write(address, data, error);
    if (error) fail($sformatf("APB write of 0x%03h ended with pslverr", address));
  endtask

  task automatic reg_expect_body(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read_body(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (0x%03h) reads %h, expected %h", name, address, data & mask, expected & mask));
    end
  endtask

  task automatic set_port_body(int port, logic [15:0] mask, int limit);
    logic [15:0] old_mask;
    int old_limit;
    old_mask = port_mask[port];
    old_limit = port_limit[port];
    mask_allowed[port] = old_mask | mask;
    limit_allowed[port] = old_limit > limit ? old_limit : limit;
    reg_write_body(REG_PORT_CONFIG + 12'(4 * port), {12'd0, 4'(limit), mask});
    port_mask[port] = mask;
    port_limit[port] = limit;
    if (held_count[port] == 0) begin
      mask_allowed[port] = mask;
      limit_allowed[port] = limit;
    end
  endtask

  // Narrow the allowance once nothing dispatched under the old setting can arrive
  task automatic settle_ports();
    for (int port = 0; port < NP; port++) begin
      mask_allowed[port] = port_mask[port];
      limit_allowed[port] = port_limit[port];
    end
  endtask

  task automatic set_all_ports(logic [15:0] mask, int limit);
    for (int port = 0; port < NP; port++) set_port(port, mask, limit);
  endtask

  task automatic write_group_body(int group, logic [63:0] word);
    reg_write_body(REG_GROUP_TABLE + 12'(8 * group), word[31:0]);
    reg_write_body(REG_GROUP_TABLE + 12'(8 * group + 4), word[63:32]);
    group_word[group] = word;
    group_known[group] = 1'b1;
  endtask

  function automatic logic [63:0] random_group_word(int members);
    logic [63:0] word;
    int placed;
    word = rand64();
    for (int p = 0; p < NP; p++) word[4*p+3] = 1'b0;
    placed = 0;
    while (placed < members) begin
      int p;
      p = rand_range(0, NP - 1);
      if (!word[4*p+3]) begin
        word[4*p+3] = 1'b1;
        placed++;
      end
    end
    return word;
  endfunction

  task automatic port_defaults();
    for (int port = 0; port < NP; port++) begin
      manual[port] = 1'b0;
      ready_off_until[port] = 0;
      paused_until[port] = 0;
      pause_pm[port] = 0;
      pause_max[port] = 1;
      hold_min[port] = 20;
      hold_max[port] = 60;
      switch_pm[port] = 0;
      second_pm[port] = 0;
      lead_min[port] = 4;
      lead_max[port] = 16;
      atomic_hold[port] = 0;
      cmd_gap_pm[port] = 0;
      bad_cmd_pm[port] = 0;
    end
  endtask

  task automatic set_holds(int low, int high);
    for (int port = 0; port < NP; port++) begin
      hold_min[port] = low;
      hold_max[port] = high;
    end
  endtask

  task automatic set_switching(int per_mille, int second_per_mille);
    for (int port = 0; port < NP; port++) begin
      switch_pm[port] = per_mille;
      second_pm[port] = second_per_mille;
    end
  endtask

  task automatic set_pauses(int per_mille, int longest);
    for (int port = 0; port < NP; port++) begin
      pause_pm[port] = per_mille;
      pause_max[port] = longest;
    end
  endtask

  // Atomic tags whose waiter-queue hashes all differ, unless asked otherwise
  task automatic make_atomic_tags(int count, logic [31:0] base);
    bit used [256];
    logic [31:0] tag;
    int made;
    for (int i = 0; i < 256; i++) used[i] = 1'b0;
    made = 0;
    tag = base;
    while (made < count) begin
      tag = tag + 32'h0001_0203;
      if (!used[atomic_hash(tag)]) begin
        used[atomic_hash(tag)] = 1'b1;
        atomic_tags[made] = tag;
        made++;
      end
    end
    atomic_tag_count = count;
  endtask

  task automatic make_hot_tags(int count);
    for (int i = 0; i < count; i++) hot_tags[i] = rand32();
    gen_hot_count = count;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset(int length);
    @(posedge clk);
    core_reset_level = 1'b0;
    wait_cycles(length);
    core_reset_level = 1'b1;
    wait_cycles(1);
  endtask

  task automatic apb_reset(int length);
    @(posedge apb_clk);
    #0.5;
    apb_rst_n = 1'b0;
    repeat (length) @(posedge apb_clk);
    #0.5;
    apb_rst_n = 1'b1;
  endtask

  task automatic tap_reset(int length);
    @(negedge tck);
    tap.hold_tms_high();
    trst_n = 1'b0;
    repeat (length) @(negedge tck);
    trst_n = 1'b1;
  endtask

  // All three at once, each at least its minimum length
  task automatic power_on_reset();
    core_reset_level = 1'b0;
    apb_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(4);
    @(negedge tck);
    checks_on = 1'b1;
    apb.checks_on = 1'b1;
    tap.checks_on = 1'b1;
    fork
      begin
        wait_cycles(CORE_RESET_CYCLES);
        core_reset_level = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_clk);
        #0.5;
        apb_rst_n = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(negedge tck);
        trst_n = 1'b1;
      end
    join
    wait_cycles(2);
  endtask

  task automatic wait_init_body();
    int start;
    start = cycle;
    while (in_init || !rst_n) begin
      @(posedge clk);
      if (cycle - start > INIT_CYCLES + 200) begin
        fail("block never left initialization");
        return;
      end
    end
  endtask

  task automatic check_status_ready();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== 1'b0) fail($sformatf("STATUS reads %h after initialization, READY should be 1 and BIST_ACTIVE 0", data));
  endtask

  // ---------------------------------------------------------------------------
  // Directed traffic
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] new_descriptor(logic [31:0] tag, logic [1:0] tag_type, logic [3:0] group);
    return make_descriptor(tag, tag_type, group, next_buffer());
  endfunction

  task automatic send(logic [63:0] descriptor, logic [7:0] mcast);
    ing_queue.push_back(make_ingress(descriptor, mcast));
  endtask

  task automatic wait_ingress_empty(int timeout);
    int start;
    start = cycle;
    while (ing_queue.size() > 0 || ing_valid) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("ingress did not take %0d queued words in %0d cycles", ing_queue.size(), timeout));
        return;
      end
    end
  endtask

  // Handle of the entry that carries a buffer at a port, or -1
  function automatic int find_handle(logic [25:0] buffer, int port);
    for (int handle = 0; handle < NH; handle++) begin
      if (e_valid[handle] && e_port[handle] == port && e_word[handle][25:0] == buffer) return handle;
    end
    return -1;
  endfunction

  task automatic wait_delivery_body(logic [25:0] buffer, int port, int timeout, output int handle);
    int start;
    start = cycle;
    handle = find_handle(buffer, port);
    while (handle < 0) begin
      @(posedge clk);
      handle = find_handle(buffer, port);
      if (cycle - start > timeout) begin
        fail($sformatf("buffer %h not delivered on port %0d within %0d cycles", buffer, port, timeout));
        return;
      end
    end
  endtask

  task automatic send_command(int handle, logic [47:0] word);
    if (!push_command(e_port[handle], word)) fail("bench command queue full");
  endtask

  task automatic manual_switch(int handle, logic [31:0] tag);
    e_state[handle] = S_SWITCH_QUEUED;
    send_command(handle, make_switch(8'(handle), tag));
  endtask

  task automatic manual_complete(int handle);
    e_state[handle] = S_COMPLETE_QUEUED;
    send_command(handle, make_complete(8'(handle)));
  endtask

  task automatic wait_grant_body(int handle, int timeout, output bit granted);
    int start;
    start = cycle;
    granted = 1'b0;
    while (!(e_valid[handle] && e_holds[handle] && e_state[handle] == S_HELD)) begin
      @(posedge clk);
      if (cycle - start > timeout) return;
    end
    granted = 1'b1;
  endtask

  task automatic wait_commands_sent(int timeout);
    int start;
    bit busy;
    start = cycle;
    forever begin
      busy = 1'b0;
      for (int port = 0; port < NP; port++) if (cq_count[port] > 0) busy = 1'b1;
      if (!busy) break;
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail("port commands not accepted in time");
        break;
      end
    end
  endtask

  function automatic int outstanding_deliveries();
    int count = 0;
    for (int record = record_base; record < record_count; record++) begin
      count += popcount16(rec_pending[record]);
    end
    return count;
  endfunction

  function automatic int held_entries();
    int count = 0;
    for (int handle = 0; handle < NH; handle++) count += e_valid[handle];
    return count;
  endfunction

  // Completes what manual ports still hold
  task automatic release_manual_ports();
    for (int handle = 0; handle < NH; handle++) begin
      if (e_valid[handle] && manual[e_port[handle]] && e_state[handle] == S_HELD) manual_complete(handle);
    end
    for (int port = 0; port < NP; port++) manual[port] = 1'b0;
  endtask

  // Everything accepted is delivered and completed
  task automatic drain_body(int timeout);
    int start;
    int missing;
    bit busy;
    gen_enable = 1'b0;
    start = cycle;
    forever begin
      @(posedge clk);
      busy = ing_queue.size() > 0 || ing_valid;
      for (int port = 0; port < NP; port++) if (cq_count[port] > 0) busy = 1'b1;
      // nested, since the simulator evaluates every term of a condition
      if (!busy && pending_deliveries == 0) begin
        if (held_entries() == 0 && outstanding_deliveries() == 0) break;
      end
      for (int handle = 0; handle < NH; handle++) begin
        if (e_valid[handle] && manual[e_port[handle]] && e_state[handle] == S_HELD) manual_complete(handle);
      end
      if (cycle - start > timeout) begin
        missing = outstanding_deliveries();
        fail($sformatf("drain: %0d deliveries missing, %0d entries held, %0d ingress words waiting after %0d cycles",
                       missing, held_entries(), ing_queue.size(), timeout));
        for (int record = record_base; record < record_count && missing > 0; record++) begin
          if (rec_pending[record] != 0) begin
            $display("  missing: record %0d descriptor %h group %0d ports %h accepted at cycle %0d",
                     record, rec_desc[record], rec_mcast[record] ? 0 : rec_desc[record][29:26], rec_pending[record], rec_cycle[record]);
            missing = missing > 8 ? 8 : missing - 1;
          end
        end
        for (int handle = 0; handle < NH; handle++) begin
          if (e_valid[handle]) $display("  held: handle %0d port %0d state %0d tag %h", handle, e_port[handle], e_state[handle], e_wait_tag[handle]);
        end
        break;
      end
    end
    settle_ports();
  endtask

  // Counters and free resources once the block is idle
  task automatic check_counters_body();
    logic [31:0] data;
    wait_cycles(60);
    if (!in_init && rst_n) begin
      if (ing_ready !== 1'b1) fail("ing_ready low in an idle block");
      if (cmd_ready !== '1) fail($sformatf("cmd_ready %h in an idle block, every port should accept", cmd_ready));
      if (work_valid !== '0) fail($sformatf("work_valid %h in an idle block", work_valid));
    end
    reg_expect_body(REG_ENQUEUE_COUNT, 32'(exp_enqueue), 32'hFFFF_FFFF,
                    $sformatf("ENQUEUE_COUNT (%0d of them replicas)", exp_replicas));
    reg_expect_body(REG_DEQUEUE_COUNT, 32'(exp_dequeue), 32'hFFFF_FFFF, "DEQUEUE_COUNT");
    for (int i = 0; i < NUM_ERRORS; i++) begin
      reg_read_body(REG_ERROR_BASE + 12'(4 * i), data);
      if (data != 32'(exp_error[i])) begin
        fail($sformatf("error counter at 0x%03h reads %0d, expected %0d", REG_ERROR_BASE + 12'(4 * i), data, exp_error[i]));
      end
    end
    reg_expect_body(REG_FREE_SLOTS, 32'd4096, 32'hFFFF_FFFF, "FREE_SLOTS");
    reg_expect_body(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "STATUS when idle");
  endtask

  task automatic clear_error_counters();
    for (int i = 0; i < NUM_ERRORS; i++) begin
      reg_write(REG_ERROR_BASE + 12'(4 * i), 32'd0);
      exp_error[i] = 0;
    end
  endtask

  task automatic start_window(int length);
    window_on = 1'b1;
    window_start = cycle;
    window_end = cycle + length;
    window_first_enq = -1;
    window_last_enq = -1;
    window_enqueues = 0;
    window_first_deq = -1;
    window_last_deq = -1;
    window_dequeues = 0;
    hold_sum = 0;
    hold_count = 0;
    for (int g = 0; g < 16; g++) begin
      group_dequeues[g] = 0;
      group_first_deq[g] = -1;
      group_last_deq[g] = -1;
    end
  endtask

  function automatic real enqueue_cycles();
    if (window_enqueues == 0) return 1.0e9;
    return real'(window_last_enq - window_first_enq) / real'(window_enqueues);
  endfunction

  function automatic real dequeue_cycles();
    if (window_dequeues == 0) return 1.0e9;
    return real'(window_last_deq - window_first_deq) / real'(window_dequeues);
  endfunction

  function automatic real group_cycles(int group);
    if (group_dequeues[group] == 0) return 1.0e9;
    return real'(group_last_deq[group] - group_first_deq[group]) / real'(group_dequeues[group]);
  endfunction

  // ===========================================================================
  // Service process
  // ===========================================================================
  // Register, port and drain steps run here, once, and tests post requests to
  // them. This keeps each step as one copy however many tests call it.
  localparam int SV_READ       = 1;
  localparam int SV_WRITE      = 2;
  localparam int SV_EXPECT     = 3;
  localparam int SV_SET_PORT   = 4;
  localparam int SV_GROUP      = 5;
  localparam int SV_INIT       = 6;
  localparam int SV_DELIVERY   = 7;
  localparam int SV_GRANT      = 8;
  localparam int SV_DRAIN      = 9;
  localparam int SV_COUNTERS   = 10;

  bit          service_busy = 1'b0;
  int          service_op;
  int          service_a;
  int          service_b;
  logic [63:0] service_x;
  logic [63:0] service_y;
  string       service_name;
  logic [63:0] service_result;

  always begin
    wait (service_busy);
    case (service_op)
      SV_READ: begin
        logic [31:0] data;
        reg_read_body(12'(service_a), data);
        service_result = 64'(data);
      end
      SV_WRITE:    reg_write_body(12'(service_a), service_x[31:0]);
      SV_EXPECT:   reg_expect_body(12'(service_a), service_x[31:0], service_y[31:0], service_name);
      SV_SET_PORT: set_port_body(service_a, service_x[15:0], service_b);
      SV_GROUP:    write_group_body(service_a, service_x);
      SV_INIT:     wait_init_body();
      SV_DELIVERY: begin
        int handle;
        wait_delivery_body(service_x[25:0], service_a, service_b, handle);
        service_result = 64'(signed'(handle));
      end
      SV_GRANT: begin
        bit granted;
        wait_grant_body(service_a, service_b, granted);
        service_result = 64'(granted);
      end
      SV_DRAIN:    drain_body(service_a);
      SV_COUNTERS: check_counters_body();
      default:     fail($sformatf("unknown service %0d", service_op));
    endcase
    service_busy = 1'b0;
  end

  task automatic service(int op, int a, int b, logic [63:0] x, logic [63:0] y);
    if (service_busy) wait (!service_busy);
    service_op = op;
    service_a = a;
    service_b = b;
    service_x = x;
    service_y = y;
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    service(SV_READ, int'(address), 0, 64'd0, 64'd0);
    data = service_result[31:0];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    service(SV_WRITE, int'(address), 0, 64'(data), 64'd0);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    service_name = name;
    service(SV_EXPECT, int'(address), 0, 64'(expected), 64'(mask));
  endtask

  task automatic set_port(int port, logic [15:0] mask, int limit);
    service(SV_SET_PORT, port, limit, 64'(mask), 64'd0);
  endtask

  task automatic write_group(int group, logic [63:0] word);
    service(SV_GROUP, group, 0, word, 64'd0);
  endtask

  task automatic wait_init();
    service(SV_INIT, 0, 0, 64'd0, 64'd0);
  endtask

  task automatic wait_delivery(logic [25:0] buffer, int port, int timeout, output int handle);
    service(SV_DELIVERY, port, timeout, 64'(buffer), 64'd0);
    handle = int'(service_result[31:0]);
  endtask

  task automatic wait_grant(int handle, int timeout, output bit granted);
    service(SV_GRANT, handle, timeout, 64'd0, 64'd0);
    granted = service_result[0];
  endtask

  task automatic drain(int timeout);
    service(SV_DRAIN, timeout, 0, 64'd0, 64'd0);
  endtask

  task automatic check_counters();
    service(SV_COUNTERS, 0, 0, 64'd0, 64'd0);
  endtask

  `include "sch_tb_tests.svh"

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin
    int seed;
    for (int handle = 0; handle < NH; handle++) begin
      for (int port = 0; port < NP; port++) named_before[port][handle] = -1000;
      e_valid[handle] = 1'b0;
      e_freed[handle] = -1;
      e_action[handle] = A_NONE;
      e_probe[handle] = 1'b0;
      e_state[handle] = S_HELD;
      e_holds[handle] = 1'b0;
      e_in_list[handle] = 1'b0;
    end
    for (int g = 0; g < 256; g++) begin
      group_known[g] = 1'b0;
      group_word[g] = '0;
    end
    for (int port = 0; port < NP; port++) begin
      cq_head[port] = 0;
      cq_count[port] = 0;
      last_completed[port] = 0;
      held_count[port] = 0;
      deliveries[port] = 0;
      port_mask[port] = PORT_CONFIG_RESET[15:0];
      port_limit[port] = int'(PORT_CONFIG_RESET[19:16]);
      mask_allowed[port] = port_mask[port];
      limit_allowed[port] = port_limit[port];
    end
    for (int i = 0; i < NUM_ERRORS; i++) exp_error[i] = 0;
    for (int g = 0; g < 16; g++) begin
      group_dequeues[g] = 0;
      group_first_deq[g] = -1;
      group_last_deq[g] = -1;
    end
    port_defaults();

    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3) ^ (64'(stream) << 40);
      void'(rand32(stream));
    end
    $display("bench: test %s seed %0d clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":      test_workload();
      "bist":          test_bist();
      "bist_fault":    test_bist_fault();
      "resets":        test_resets();
      "registers_tap": test_registers_tap();
      "errors":        test_errors();
      "link_macro":    test_link_macro();
      "multicast":     test_multicast();
      "switching":     test_switching();
      "hot_tags":      test_hot_tags();
      "stress":        test_stress();
      "complete_burst": test_complete_burst();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    failures += apb.failures + tap.failures;
    if (early_words > 0) $display("bench: %0d words accepted while a multicast descriptor was still replicated", early_words);
    $display("bench: %0d cycles, %0d transfers, %0d APB accesses, longest APB wait %0d cycles",
             cycle, total_transfers, apb.accesses, apb.longest_access);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
