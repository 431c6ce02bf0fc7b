// =============================================================================
// tartu_sch.sv : ordered and atomic work scheduler, top level
// =============================================================================

module tartu_sch
  import sch_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // ingress from the packet parser
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [79:0] ing_data,

  // core-cluster ports 0 to 15
  output logic        port0_work_valid,
  input  logic        port0_work_ready,
  output logic [71:0] port0_work_data,
  input  logic        port0_cmd_valid,
  output logic        port0_cmd_ready,
  input  logic [47:0] port0_cmd_data,

  output logic        port1_work_valid,
  input  logic        port1_work_ready,
  output logic [71:0] port1_work_data,
  input  logic        port1_cmd_valid,
  output logic        port1_cmd_ready,
  input  logic [47:0] port1_cmd_data,

  output logic        port2_work_valid,
  input  logic        port2_work_ready,
  output logic [71:0] port2_work_data,
  input  logic        port2_cmd_valid,
  output logic        port2_cmd_ready,
  input  logic [47:0] port2_cmd_data,

  output logic        port3_work_valid,
  input  logic        port3_work_ready,
  output logic [71:0] port3_work_data,
  input  logic        port3_cmd_valid,
  output logic        port3_cmd_ready,
  input  logic [47:0] port3_cmd_data,

  output logic        port4_work_valid,
  input  logic        port4_work_ready,
  output logic [71:0] port4_work_data,
  input  logic        port4_cmd_valid,
  output logic        port4_cmd_ready,
  input  logic [47:0] port4_cmd_data,

  output logic        port5_work_valid,
  input  logic        port5_work_ready,
  output logic [71:0] port5_work_data,
  input  logic        port5_cmd_valid,
  output logic        port5_cmd_ready,
  input  logic [47:0] port5_cmd_data,

  output logic        port6_work_valid,
  input  logic        port6_work_ready,
  output logic [71:0] port6_work_data,
  input  logic        port6_cmd_valid,
  output logic        port6_cmd_ready,
  input  logic [47:0] port6_cmd_data,

  output logic        port7_work_valid,
  input  logic        port7_work_ready,
  output logic [71:0] port7_work_data,
  input  logic        port7_cmd_valid,
  output logic        port7_cmd_ready,
  input  logic [47:0] port7_cmd_data,

  output logic        port8_work_valid,
  input  logic        port8_work_ready,
  output logic [71:0] port8_work_data,
  input  logic        port8_cmd_valid,
  output logic        port8_cmd_ready,
  input  logic [47:0] port8_cmd_data,

  output logic        port9_work_valid,
  input  logic        port9_work_ready,
  output logic [71:0] port9_work_data,
  input  logic        port9_cmd_valid,
  output logic        port9_cmd_ready,
  input  logic [47:0] port9_cmd_data,

  output logic        port10_work_valid,
  input  logic        port10_work_ready,
  output logic [71:0] port10_work_data,
  input  logic        port10_cmd_valid,
  output logic        port10_cmd_ready,
  input  logic [47:0] port10_cmd_data,

  output logic        port11_work_valid,
  input  logic        port11_work_ready,
  output logic [71:0] port11_work_data,
  input  logic        port11_cmd_valid,
  output logic        port11_cmd_ready,
  input  logic [47:0] port11_cmd_data,

  output logic        port12_work_valid,
  input  logic        port12_work_ready,
  output logic [71:0] port12_work_data,
  input  logic        port12_cmd_valid,
  output logic        port12_cmd_ready,
  input  logic [47:0] port12_cmd_data,

  output logic        port13_work_valid,
  input  logic        port13_work_ready,
  output logic [71:0] port13_work_data,
  input  logic        port13_cmd_valid,
  output logic        port13_cmd_ready,
  input  logic [47:0] port13_cmd_data,

  output logic        port14_work_valid,
  input  logic        port14_work_ready,
  output logic [71:0] port14_work_data,
  input  logic        port14_cmd_valid,
  output logic        port14_cmd_ready,
  input  logic [47:0] port14_cmd_data,

  output logic        port15_work_valid,
  input  logic        port15_work_ready,
  output logic [71:0] port15_work_data,
  input  logic        port15_cmd_valid,
  output logic        port15_cmd_ready,
  input  logic [47:0] port15_cmd_data,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic sync_rst_n;
  logic pin_rst_n;
  logic core_rst_n;
  logic bist_active;
  logic bist_active_next;

  sch_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (sync_rst_n),
    .pin_rst_n  (pin_rst_n)
  );

  // The BIST run holds the scheduling logic in reset. The ports and ingress
  // take it at once, and gate their pins from the same edge through registers
  // of their own. The rest of the core takes it a cycle later from a register,
  // which keeps the wide reset net off the pin paths.
  logic port_rst_n;
  logic bist_active_q;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      bist_active_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
    end
  end

  assign port_rst_n = sync_rst_n & ~bist_active;
  assign core_rst_n = sync_rst_n & ~bist_active_q;

  // ===========================================================================
  // Port pins as arrays
  // ===========================================================================
  logic [NUM_PORTS-1:0]             pin_work_valid;
  logic [NUM_PORTS-1:0]             pin_work_ready;
  logic [NUM_PORTS-1:0][71:0]       pin_work_data;
  logic [NUM_PORTS-1:0]             pin_cmd_valid;
  logic [NUM_PORTS-1:0]             pin_cmd_ready;
  logic [NUM_PORTS-1:0][47:0]       pin_cmd_data;
  assign port0_work_valid = pin_work_valid[0];
  assign pin_work_ready[0]  = port0_work_ready;
  assign port0_work_data  = pin_work_data[0];
  assign pin_cmd_valid[0]   = port0_cmd_valid;
  assign port0_cmd_ready  = pin_cmd_ready[0];
  assign pin_cmd_data[0]    = port0_cmd_data;
  assign port1_work_valid = pin_work_valid[1];
  assign pin_work_ready[1]  = port1_work_ready;
  assign port1_work_data  = pin_work_data[1];
  assign pin_cmd_valid[1]   = port1_cmd_valid;
  assign port1_cmd_ready  = pin_cmd_ready[1];
  assign pin_cmd_data[1]    = port1_cmd_data;
  assign port2_work_valid = pin_work_valid[2];
  assign pin_work_ready[2]  = port2_work_ready;
  assign port2_work_data  = pin_work_data[2];
  assign pin_cmd_valid[2]   = port2_cmd_valid;
  assign port2_cmd_ready  = pin_cmd_ready[2];
  assign pin_cmd_data[2]    = port2_cmd_data;
  assign port3_work_valid = pin_work_valid[3];
  assign pin_work_ready[3]  = port3_work_ready;
  assign port3_work_data  = pin_work_data[3];
  assign pin_cmd_valid[3]   = port3_cmd_valid;
  assign port3_cmd_ready  = pin_cmd_ready[3];
  assign pin_cmd_data[3]    = port3_cmd_data;
  assign port4_work_valid = pin_work_valid[4];
  assign pin_work_ready[4]  = port4_work_ready;
  assign port4_work_data  = pin_work_data[4];
  assign pin_cmd_valid[4]   = port4_cmd_valid;
  assign port4_cmd_ready  = pin_cmd_ready[4];
  assign pin_cmd_data[4]    = port4_cmd_data;
  assign port5_work_valid = pin_work_valid[5];
  assign pin_work_ready[5]  = port5_work_ready;
  assign port5_work_data  = pin_work_data[5];
  assign pin_cmd_valid[5]   = port5_cmd_valid;
  assign port5_cmd_ready  = pin_cmd_ready[5];
  assign pin_cmd_data[5]    = port5_cmd_data;
  assign port6_work_valid = pin_work_valid[6];
  assign pin_work_ready[6]  = port6_work_ready;
  assign port6_work_data  = pin_work_data[6];
  assign pin_cmd_valid[6]   = port6_cmd_valid;
  assign port6_cmd_ready  = pin_cmd_ready[6];
  assign pin_cmd_data[6]    = port6_cmd_data;
  assign port7_work_valid = pin_work_valid[7];
  assign pin_work_ready[7]  = port7_work_ready;
  assign port7_work_data  = pin_work_data[7];
  assign pin_cmd_valid[7]   = port7_cmd_valid;
  assign port7_cmd_ready  = pin_cmd_ready[7];
  assign pin_cmd_data[7]    = port7_cmd_data;
  assign port8_work_valid = pin_work_valid[8];
  assign pin_work_ready[8]  = port8_work_ready;
  assign port8_work_data  = pin_work_data[8];
  assign pin_cmd_valid[8]   = port8_cmd_valid;
  assign port8_cmd_ready  = pin_cmd_ready[8];
  assign pin_cmd_data[8]    = port8_cmd_data;
  assign port9_work_valid = pin_work_valid[9];
  assign pin_work_ready[9]  = port9_work_ready;
  assign port9_work_data  = pin_work_data[9];
  assign pin_cmd_valid[9]   = port9_cmd_valid;
  assign port9_cmd_ready  = pin_cmd_ready[9];
  assign pin_cmd_data[9]    = port9_cmd_data;
  assign port10_work_valid = pin_work_valid[10];
  assign pin_work_ready[10]  = port10_work_ready;
  assign port10_work_data  = pin_work_data[10];
  assign pin_cmd_valid[10]   = port10_cmd_valid;
  assign port10_cmd_ready  = pin_cmd_ready[10];
  assign pin_cmd_data[10]    = port10_cmd_data;
  assign port11_work_valid = pin_work_valid[11];
  assign pin_work_ready[11]  = port11_work_ready;
  assign port11_work_data  = pin_work_data[11];
  assign pin_cmd_valid[11]   = port11_cmd_valid;
  assign port11_cmd_ready  = pin_cmd_ready[11];
  assign pin_cmd_data[11]    = port11_cmd_data;
  assign port12_work_valid = pin_work_valid[12];
  assign pin_work_ready[12]  = port12_work_ready;
  assign port12_work_data  = pin_work_data[12];
  assign pin_cmd_valid[12]   = port12_cmd_valid;
  assign port12_cmd_ready  = pin_cmd_ready[12];
  assign pin_cmd_data[12]    = port12_cmd_data;
  assign port13_work_valid = pin_work_valid[13];
  assign pin_work_ready[13]  = port13_work_ready;
  assign port13_work_data  = pin_work_data[13];
  assign pin_cmd_valid[13]   = port13_cmd_valid;
  assign port13_cmd_ready  = pin_cmd_ready[13];
  assign pin_cmd_data[13]    = port13_cmd_data;
  assign port14_work_valid = pin_work_valid[14];
  assign pin_work_ready[14]  = port14_work_ready;
  assign port14_work_data  = pin_work_data[14];
  assign pin_cmd_valid[14]   = port14_cmd_valid;
  assign port14_cmd_ready  = pin_cmd_ready[14];
  assign pin_cmd_data[14]    = port14_cmd_data;
  assign port15_work_valid = pin_work_valid[15];
  assign pin_work_ready[15]  = port15_work_ready;
  assign port15_work_data  = pin_work_data[15];
  assign pin_cmd_valid[15]   = port15_cmd_valid;
  assign port15_cmd_ready  = pin_cmd_ready[15];
  assign pin_cmd_data[15]    = port15_cmd_data;
  // ===========================================================================
  // Test: TAP and March BIST
  // ===========================================================================
  logic                  bist_start;
  logic                  bist_done;
  logic [NUM_MACROS-1:0] bist_flags;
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
    .tdo_en     (tdo_en),
    .clk        (clk),
    .rst_n      (sync_rst_n),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_busy  (bist_active),
    .bist_fail  (bist_flags)
  );

  sch_mbist u_mbist (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .start       (bist_start),
    .bist_short  (bist_short),
    .bist_long   (bist_long),
    .macro_fail  (macro_fail),
    .active      (bist_active),
    .active_next (bist_active_next),
    .done        (bist_done),
    .fail_flags  (bist_flags),
    .cycles      (bist_cycles)
  );

  // ===========================================================================
  // Initialization
  // ===========================================================================
  logic list_ready;
  logic atomic_ready;
  logic init_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= list_ready & atomic_ready;
    end
  end

  // ===========================================================================
  // Ingress
  // ===========================================================================
  logic               enqueue_valid;
  logic               enqueue_ready;
  descriptor_t        enqueue_descriptor;
  logic [MCAST_W-1:0] enqueue_mcast_group;
  logic               parity_error;
  logic               format_error;

  // Ingress closes by itself behind a multicast word until the core has it.
  // From then on it stays closed while the replicator works. It also closes
  // when the free slots would not cover every word it has taken, counting a
  // word taken at the pins in this cycle, so that it takes exactly as many
  // words as there are slots. Dropped words leave the count a cycle late, so
  // a drop and the next word's enqueue can leave in one cycle.
  logic              ingress_open;
  logic [SLOT_W:0]   ingress_words;
  logic              ingress_take;
  logic              ingress_enqueue;
  logic              ingress_drop;
  logic              replicator_idle_q;

  assign ingress_take    = ing_valid & ing_ready;
  assign ingress_enqueue = unicast_go | replicator_take;
  assign ingress_drop    = parity_error | format_error;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ingress_words <= '0;
    end else begin
      ingress_words <= ingress_words + (SLOT_W + 1)'(ingress_take)
                     - (SLOT_W + 1)'(ingress_enqueue) - (SLOT_W + 1)'(ingress_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replicator_idle_q <= 1'b0;
    end else begin
      replicator_idle_q <= ~replicator_next_busy;
    end
  end

  assign ingress_open = replicator_idle_q
                      & (ingress_take ? free_count > ingress_words + (SLOT_W + 1)'(1) : free_count > ingress_words);

  sch_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (port_rst_n),
    .pin_rst_n           (pin_rst_n),
    .bist_next           (bist_active_next),
    .init_done           (init_done & ingress_open),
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

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic [NUM_PORTS-1:0]       deliver_valid;
  logic [NUM_PORTS-1:0]       deliver_ready;
  work_word_t [NUM_PORTS-1:0] deliver_word;
  logic [NUM_PORTS-1:0]       port_command_valid;
  logic [NUM_PORTS-1:0]       port_command_ready;
  command_word_t [NUM_PORTS-1:0] port_command_word;
  logic [NUM_PORTS-1:0]       command_error;
  logic [NUM_PORTS-1:0]       arrival_bad;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    sch_port u_port (
      .clk           (clk),
      .rst_n         (port_rst_n),
      .pin_rst_n     (pin_rst_n),
      .bist_next     (bist_active_next),
      .init_done     (init_done),
      .work_valid    (pin_work_valid[p]),
      .work_ready    (pin_work_ready[p]),
      .work_data     (pin_work_data[p]),
      .cmd_valid     (pin_cmd_valid[p]),
      .cmd_ready     (pin_cmd_ready[p]),
      .cmd_data      (pin_cmd_data[p]),
      .deliver_valid (deliver_valid[p]),
      .deliver_ready (deliver_ready[p]),
      .deliver_word  (deliver_word[p]),
      .command_valid (port_command_valid[p]),
      .command_ready (port_command_ready[p]),
      .command_word  (port_command_word[p]),
      .arrival_bad   (arrival_bad[p]),
      .command_error (command_error[p])
    );
  end

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic                                 enqueue_event;
  logic                                 dequeue_event;
  logic                                 empty_group_error;
  logic [NUM_PORTS-1:0]                 handle_error;
  logic [NUM_PORTS-1:0]                 state_error;
  logic [INFLIGHT_W:0]                  used_count;
  logic [SLOT_W:0]                      free_count;
  logic [7:0]                           link_queue_depth;
  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] port_group_mask;
  logic [NUM_PORTS-1:0][LIMIT_W-1:0]    port_limit;
  logic                                 gt_req;
  logic                                 gt_write;
  logic [7:0]                           gt_addr;
  logic [63:0]                          gt_wdata;
  logic                                 gt_ack;
  logic [63:0]                          gt_rdata;

  sch_registers u_regs (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .scan_mode         (scan_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n             (sync_rst_n),
    .init_done         (init_done),
    .bist_active       (bist_active),
    .inflight_count    (8'(used_count)),
    .free_slots        (free_count),
    .link_queue_depth  (link_queue_depth),
    .bist_cycles       (bist_cycles),
    .enqueue           (enqueue_event),
    .dequeue           (dequeue_event),
    .parity_error      (parity_error),
    .format_error      (format_error),
    .empty_group_error (empty_group_error),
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

  // ===========================================================================
  // Enqueue: unicast to a group queue, multicast to the replicator
  // ===========================================================================
  logic              slot_valid;
  logic [SLOT_W-1:0] slot;
  logic              slot_take;
  logic              group_enqueue_ready;
  logic              unicast;
  logic              unicast_go;
  logic              replicator_busy;
  logic              replicator_next_busy;
  logic              replicator_take;
  logic              unreserve_valid;
  logic [PORT_W-1:0] unreserve_port;
  logic              replica_enqueue;
  logic              replica_slot_take;
  logic              replica_write;
  logic [PORT_W-1:0] replica_port;
  logic              replica_direct;
  logic [5:0]        replica_word_number;
  logic [SLOT_W-1:0] replica_write_slot;
  descriptor_t       replica_write_data;

  assign unicast       = enqueue_mcast_group == '0;
  assign unicast_go    = enqueue_valid & unicast & ~replicator_busy & slot_valid & group_enqueue_ready;
  assign enqueue_ready = ~replicator_busy & (unicast ? slot_valid & group_enqueue_ready : 1'b1);
  assign slot_take     = unicast_go | replica_slot_take;
  assign enqueue_event = unicast_go | replica_enqueue;

  // ===========================================================================
  // Command order and timing at the pins
  // ===========================================================================
  logic [NUM_PORTS-1:0][7:0]  port_command_age;
  logic [NUM_PORTS-1:0][5:0]  port_command_words_seen;

  sch_command_tracker u_tracker (
    .clk              (clk),
    .rst_n            (port_rst_n),
    .pin_command      (pin_cmd_valid & pin_cmd_ready),
    .pin_command_bad  (arrival_bad),
    .pin_work         (pin_work_valid & pin_work_ready),
    .command_take     (port_command_valid & port_command_ready),
    .head_age         (port_command_age),
    .head_words_seen  (port_command_words_seen)
  );

  // ===========================================================================
  // Scheduling core
  // ===========================================================================
  // in-flight table
  logic                  free_valid;
  logic [INFLIGHT_W-1:0] free_index;
  logic                  engine_alloc;
  entry_init_t           engine_alloc_entry;
  logic                  replica_alloc;
  entry_init_t           replica_alloc_entry;
  logic [INFLIGHT_W-1:0] issue_index;
  entry_static_t         issue_entry;
  logic [INFLIGHT_W-1:0] state_index;
  entry_state_t          state_entry;
  logic [INFLIGHT_W-1:0] early_index;
  entry_state_t          early_entry;
  entry_static_t         early_static;
  early_complete_t       early_complete;
  entry_update_t         update;
  logic [SLOT_W-1:0]     node_key;
  logic                  node_found;
  logic                  node_mark;
  logic [SLOT_W-1:0]     member_key;
  logic [INFLIGHT_W-1:0] member_exclude;
  logic                  member_found;
  logic                  release_valid;
  logic [AQUEUE_W-1:0]   release_queue;
  logic                  next_waiter_valid;
  logic [INFLIGHT_W-1:0] next_waiter_index;

  // searches and choices
  logic                  test_search_valid;
  logic [TAG_W-1:0]      test_search_tag;
  logic                  test_search_grant;
  logic                  atomic_search_valid;
  logic [TAG_W-1:0]      atomic_search_tag;
  logic                  atomic_search_grant;
  logic                  search_done;
  logic                  search_owner_b;
  logic                  search_owner_engine;
  logic                  engine_search_valid;
  logic [TAG_W-1:0]      engine_search_tag;
  logic                  search_hold;
  logic                  search_undelivered;
  logic [NUM_PORTS-1:0]  port_busy;
  logic [NUM_PORTS-1:0]  port_pending;
  logic                  deliver_pick_valid;
  logic [INFLIGHT_W-1:0] deliver_pick_index;
  logic [SLOT_W-1:0]     deliver_pick_slot;
  logic [TAG_W-1:0]      deliver_pick_tag;
  logic                  deliver_pick_first;
  logic                  deliver_pick_atomic;
  logic [PORT_W-1:0]     deliver_pick_port;
  logic                  deliver_take;
  logic [5:0]            deliver_number;
  logic                  test_valid;
  logic [INFLIGHT_W-1:0] test_index;
  logic [TAG_W-1:0]      test_tag;
  logic                  test_take;
  logic                  test_blocked;
  logic [INFLIGHT_W-1:0] test_blocked_index;
  logic                  switch_valid;
  logic [INFLIGHT_W-1:0] switch_index;
  logic                  switch_accept;

  // operations
  logic                  command_valid;
  logic [PORT_W-1:0]     command_port;
  command_word_t         command_word;
  logic [5:0]            command_words_seen;
  logic                  command_accept;
  logic                  grant_valid;
  logic [INFLIGHT_W-1:0] grant_index;
  logic                  grant_accept;
  logic                  node_valid;
  logic [SLOT_W-1:0]     node_slot;
  logic [LIST_W-1:0]     node_list;
  logic                  node_accept;
  logic                  dispatch_valid;
  logic [PORT_W-1:0]     dispatch_port;
  logic [SLOT_W-1:0]     dispatch_slot;
  descriptor_t           dispatch_descriptor;
  logic                  dispatch_direct;
  logic [5:0]            dispatch_word_number;
  logic                  dispatch_accept;
  logic                  dispatch_hold;

  // queues
  logic [NUM_GROUPS-1:0]              front_valid;
  logic [NUM_GROUPS-1:0][SLOT_W-1:0]  front_slot;
  descriptor_t [NUM_GROUPS-1:0]       front_descriptor;
  logic [NUM_GROUPS-1:0]              front_next_valid;
  logic [NUM_GROUPS-1:0]              front_next_atomic;
  logic [NUM_GROUPS-1:0]              front_arriving;
  logic                               front_arriving_atomic;
  logic                               front_pop;
  logic [GROUP_W-1:0]                 front_pop_group;

  // memories
  logic                  refill_read;
  logic [SLOT_W-1:0]     refill_slot;
  logic                  refill_grant;
  descriptor_t           refill_data;
  logic                  deliver_read;
  logic [SLOT_W-1:0]     deliver_slot;
  logic                  deliver_grant;
  descriptor_t           deliver_data;
  logic                  atomic_room;
  logic                  atomic_read;
  logic [AQUEUE_W-1:0]   atomic_read_index;
  queue_word_t           atomic_data;
  logic                  atomic_write;
  logic [AQUEUE_W-1:0]   atomic_write_index;
  queue_word_t           atomic_write_data;

  // results
  logic                  complete_valid;
  logic [PORT_W-1:0]     complete_port;
  logic                  switch_joined;
  logic                  switch_decided;
  logic                  issue_held;
  logic [NUM_PORTS-1:0]  port_room;
  logic [NUM_PORTS-1:0]  reserve_ports;
  logic [INFLIGHT_W:0]   reserve_count;

  sch_inflight_table u_inflight (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .free_valid         (free_valid),
    .free_index         (free_index),
    .used_count         (used_count),
    .alloc              (engine_alloc | replica_alloc),
    .alloc_entry        (replica_alloc ? replica_alloc_entry : engine_alloc_entry),
    .issue_index        (issue_index),
    .issue_entry        (issue_entry),
    .state_index        (state_index),
    .state_entry        (state_entry),
    .early_index        (early_index),
    .early_entry        (early_entry),
    .early_static       (early_static),
    .early_complete     (early_complete),
    .update             (update),
    .node_key           (node_key),
    .node_found         (node_found),
    .node_mark          (node_mark),
    .member_key         (member_key),
    .member_exclude     (member_exclude),
    .member_found       (member_found),
    .release_valid      (release_valid),
    .release_queue      (release_queue),
    .next_waiter_valid  (next_waiter_valid),
    .next_waiter_index  (next_waiter_index),
    .search_engine_valid (engine_search_valid),
    .search_engine_tag  (engine_search_tag),
    .search_a_valid     (test_search_valid),
    .search_a_tag       (test_search_tag),
    .search_a_grant     (test_search_grant),
    .search_b_valid     (atomic_search_valid),
    .search_b_tag       (atomic_search_tag),
    .search_b_grant     (atomic_search_grant),
    .search_done        (search_done),
    .search_owner_b     (search_owner_b),
    .search_owner_engine (search_owner_engine),
    .search_hold        (search_hold),
    .search_undelivered (search_undelivered),
    .port_busy          (port_busy),
    .port_pending       (port_pending),
    .deliver_valid      (deliver_pick_valid),
    .deliver_index      (deliver_pick_index),
    .deliver_slot       (deliver_pick_slot),
    .deliver_tag        (deliver_pick_tag),
    .deliver_first      (deliver_pick_first),
    .deliver_atomic     (deliver_pick_atomic),
    .deliver_port       (deliver_pick_port),
    .deliver_take       (deliver_take),
    .deliver_number     (deliver_number),
    .test_valid         (test_valid),
    .test_index         (test_index),
    .test_tag           (test_tag),
    .test_take          (test_take),
    .test_blocked       (test_blocked),
    .test_blocked_index (test_blocked_index),
    .switch_valid       (switch_valid),
    .switch_index       (switch_index),
    .switch_take        (switch_accept)
  );

  sch_list_manager u_list (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .list_ready           (list_ready),
    .bist_short           (bist_short),
    .bist_long            (bist_long),
    .link_fail            (macro_fail[17:16]),
    .list_fail            (macro_fail[21:18]),
    .enqueue_valid        (unicast_go),
    .enqueue_slot         (slot),
    .enqueue_descriptor   (enqueue_descriptor),
    .enqueue_ready        (group_enqueue_ready),
    .slot_valid           (slot_valid),
    .slot                 (slot),
    .slot_take            (slot_take),
    .free_count           (free_count),
    .front_valid          (front_valid),
    .front_slot           (front_slot),
    .front_descriptor     (front_descriptor),
    .front_next_valid     (front_next_valid),
    .front_next_atomic    (front_next_atomic),
    .front_arriving       (front_arriving),
    .front_arriving_atomic (front_arriving_atomic),
    .front_pop            (front_pop),
    .front_pop_group      (front_pop_group),
    .descriptor_read      (refill_read),
    .descriptor_read_slot (refill_slot),
    .descriptor_grant     (refill_grant),
    .descriptor_data      (refill_data),
    .command_valid        (command_valid),
    .command_port         (command_port),
    .command_word         (command_word),
    .command_words_seen   (command_words_seen),
    .command_accept       (command_accept),
    .switch_valid         (switch_valid),
    .switch_index         (switch_index),
    .switch_accept        (switch_accept),
    .grant_valid          (grant_valid),
    .grant_index          (grant_index),
    .grant_accept         (grant_accept),
    .node_valid           (node_valid),
    .node_slot            (node_slot),
    .node_list            (node_list),
    .node_accept          (node_accept),
    .dispatch_valid       (dispatch_valid),
    .dispatch_port        (dispatch_port),
    .dispatch_slot        (dispatch_slot),
    .dispatch_descriptor  (dispatch_descriptor),
    .dispatch_direct      (dispatch_direct),
    .dispatch_word_number (dispatch_word_number),
    .dispatch_blocked     (dispatch_hold),
    .dispatch_accept      (dispatch_accept),
    .free_valid           (free_valid),
    .free_index           (free_index),
    .alloc                (engine_alloc),
    .alloc_entry          (engine_alloc_entry),
    .issue_index          (issue_index),
    .issue_entry          (issue_entry),
    .state_index          (state_index),
    .state_entry          (state_entry),
    .early_index          (early_index),
    .early_entry          (early_entry),
    .early_static         (early_static),
    .early_complete       (early_complete),
    .update               (update),
    .node_key             (node_key),
    .node_found           (node_found),
    .node_mark            (node_mark),
    .member_key           (member_key),
    .member_exclude       (member_exclude),
    .member_found         (member_found),
    .release_valid        (release_valid),
    .release_queue        (release_queue),
    .next_waiter_valid    (next_waiter_valid),
    .next_waiter_index    (next_waiter_index),
    .search_valid         (engine_search_valid),
    .search_tag           (engine_search_tag),
    .search_hold          (search_hold),
    .atomic_room          (atomic_room),
    .atomic_read          (atomic_read),
    .atomic_read_index    (atomic_read_index),
    .atomic_data          (atomic_data),
    .atomic_write         (atomic_write),
    .atomic_write_index   (atomic_write_index),
    .atomic_write_data    (atomic_write_data),
    .complete_valid       (complete_valid),
    .complete_port        (complete_port),
    .handle_error         (handle_error),
    .state_error          (state_error),
    .switch_joined        (switch_joined),
    .switch_decided       (switch_decided),
    .issue_held           (issue_held),
    .link_queue_depth     (link_queue_depth)
  );

  sch_tag_switch u_switch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .atomic_ready       (atomic_ready),
    .bist_short         (bist_short),
    .atomic_fail        (macro_fail[22]),
    .port_command_valid (port_command_valid),
    .port_command_word  (port_command_word),
    .port_command_ready (port_command_ready),
    .port_command_age   (port_command_age),
    .port_command_words_seen (port_command_words_seen),
    .command_valid      (command_valid),
    .command_port       (command_port),
    .command_word       (command_word),
    .command_words_seen (command_words_seen),
    .command_accept     (command_accept),
    .test_valid         (test_valid),
    .test_index         (test_index),
    .test_tag           (test_tag),
    .test_take          (test_take),
    .test_blocked       (test_blocked),
    .test_blocked_index (test_blocked_index),
    .search_valid       (test_search_valid),
    .search_tag         (test_search_tag),
    .search_grant       (test_search_grant),
    .search_done        (search_done),
    .search_owner_b     (search_owner_b),
    .search_owner_engine (search_owner_engine),
    .search_hold        (search_hold),
    .grant_valid        (grant_valid),
    .grant_index        (grant_index),
    .grant_accept       (grant_accept),
    .atomic_room        (atomic_room),
    .atomic_read        (atomic_read),
    .atomic_read_index  (atomic_read_index),
    .atomic_data        (atomic_data),
    .atomic_write       (atomic_write),
    .atomic_write_index (atomic_write_index),
    .atomic_write_data  (atomic_write_data)
  );

  sch_dispatcher u_dispatch (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .port_group_mask      (port_group_mask),
    .port_limit           (port_limit),
    .front_valid          (front_valid),
    .front_slot           (front_slot),
    .front_descriptor     (front_descriptor),
    .front_next_valid     (front_next_valid),
    .front_next_atomic    (front_next_atomic),
    .front_arriving       (front_arriving),
    .front_arriving_atomic (front_arriving_atomic),
    .front_pop            (front_pop),
    .front_pop_group      (front_pop_group),
    .dispatch_valid       (dispatch_valid),
    .dispatch_port        (dispatch_port),
    .dispatch_slot        (dispatch_slot),
    .dispatch_descriptor  (dispatch_descriptor),
    .dispatch_direct      (dispatch_direct),
    .dispatch_word_number (dispatch_word_number),
    .dispatch_index       (free_index),
    .dispatch_accept      (dispatch_accept),
    .used_count           (used_count),
    .reserve_count        (reserve_count),
    .replica_valid        (replica_alloc),
    .replica_port         (replica_port),
    .replica_descriptor   (replica_write_data),
    .replica_direct       (replica_direct),
    .replica_word_number  (replica_word_number),
    .port_room            (port_room),
    .reserve_ports        (reserve_ports),
    .complete_valid       (complete_valid),
    .complete_port        (complete_port),
    .early_complete_valid (early_complete.valid | unreserve_valid),
    .early_complete_port  (early_complete.valid ? early_complete.port : unreserve_port),
    .search_valid         (atomic_search_valid),
    .search_tag           (atomic_search_tag),
    .search_grant         (atomic_search_grant),
    .search_done          (search_done),
    .search_owner_b       (search_owner_b),
    .search_owner_engine  (search_owner_engine),
    .search_undelivered   (search_undelivered),
    .port_busy            (port_busy),
    .port_pending         (port_pending),
    .deliver_valid        (deliver_pick_valid),
    .deliver_index        (deliver_pick_index),
    .deliver_slot         (deliver_pick_slot),
    .deliver_tag          (deliver_pick_tag),
    .deliver_first        (deliver_pick_first),
    .deliver_atomic       (deliver_pick_atomic),
    .deliver_port         (deliver_pick_port),
    .deliver_take         (deliver_take),
    .descriptor_read      (deliver_read),
    .descriptor_read_slot (deliver_slot),
    .descriptor_grant     (deliver_grant),
    .descriptor_data      (deliver_data),
    .work_valid           (deliver_valid),
    .work_word            (deliver_word),
    .work_ready           (deliver_ready),
    .dequeue              (dequeue_event),
    .deliver_number       (deliver_number)
  );

  sch_replicator u_repl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bist_short           (bist_short),
    .table_fail           (macro_fail[23]),
    .gt_req               (gt_req),
    .gt_write             (gt_write),
    .gt_addr              (gt_addr),
    .gt_wdata             (gt_wdata),
    .gt_ack               (gt_ack),
    .gt_rdata             (gt_rdata),
    .multicast_valid      (enqueue_valid & ~unicast),
    .multicast_descriptor (enqueue_descriptor),
    .multicast_group      (enqueue_mcast_group),
    .multicast_take       (replicator_take),
    .busy                 (replicator_busy),
    .slot_valid           (slot_valid),
    .slot                 (slot),
    .slot_take            (replica_slot_take),
    .free_slots           (free_count),
    .port_room            (port_room),
    .reserve_ports        (reserve_ports),
    .reserve_count        (reserve_count),
    .dispatch_hold        (dispatch_hold),
    .early_complete_valid (early_complete.valid),
    .unreserve_valid      (unreserve_valid),
    .unreserve_port       (unreserve_port),
    .free_valid           (free_valid),
    .alloc                (replica_alloc),
    .alloc_entry          (replica_alloc_entry),
    .replica_port         (replica_port),
    .replica_direct       (replica_direct),
    .replica_word_number  (replica_word_number),
    .descriptor_write     (replica_write),
    .descriptor_slot      (replica_write_slot),
    .descriptor_data      (replica_write_data),
    .enqueue              (replica_enqueue),
    .next_busy            (replicator_next_busy),
    .empty_group_error    (empty_group_error),
    .node_valid           (node_valid),
    .node_slot            (node_slot),
    .node_list            (node_list),
    .node_accept          (node_accept)
  );

  sch_descriptor_store u_desc (
    .clk           (clk),
    .bist_short    (bist_short),
    .bank_fail     (macro_fail[15:0]),
    .write_valid   (unicast_go | replica_write),
    .write_slot    (unicast_go ? slot : replica_write_slot),
    .write_data    (unicast_go ? enqueue_descriptor : replica_write_data),
    .deliver_read  (deliver_read),
    .deliver_slot  (deliver_slot),
    .deliver_grant (deliver_grant),
    .deliver_data  (deliver_data),
    .refill_read   (refill_read),
    .refill_slot   (refill_slot),
    .refill_grant  (refill_grant),
    .refill_data   (refill_data)
  );

  // ===========================================================================
  // Switch latency
  // ===========================================================================
  // A switch that passes the port, the command register and the engine's
  // issue without waiting is decided eight cycles after its transfer at the
  // pins, and one at the head of its list then joins its waiter queue
  // (asserted in the list engine), so an uncontended switch at a list head is
  // queued within eight cycles.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_switch_check
    logic pin_switch;

    assign pin_switch = pin_cmd_valid[p] & pin_cmd_ready[p] & pin_cmd_data[p][1:0] == CMD_SWITCH;

    assert property (@(posedge clk) disable iff (!core_rst_n)
      $past(pin_switch, 8)
      && $past(port_command_valid[p] & port_command_ready[p] & port_command_word[p].opcode == CMD_SWITCH, 7)
      && $past(command_valid & command_accept & command_port == PORT_W'(p) & command_word.opcode == CMD_SWITCH
               & command_word.handle < HANDLE_W'(N_INFLIGHT), 6)
      && !$past(issue_held, 5) && !$past(issue_held, 4)
      |-> switch_decided)
      else $error("uncontended switch of port %0d not decided within eight cycles", p);
  end

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Chains are stitched after placement and drive these outputs there.
  assign scan_out = '0;

endmodule
