// =============================================================================
// sch_list_manager.sv : link and list memories, queues and free slots
// =============================================================================

module sch_list_manager
  import sch_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  output logic                                 list_ready,

  // test
  input  bist_bus_t                            bist_short,
  input  bist_bus_t                            bist_long,
  output logic [1:0]                           link_fail,
  output logic [3:0]                           list_fail,

  // enqueue
  input  logic                                 enqueue_valid,
  input  logic [SLOT_W-1:0]                    enqueue_slot,
  input  descriptor_t                          enqueue_descriptor,
  output logic                                 enqueue_ready,

  // free slots
  output logic                                 slot_valid,
  output logic [SLOT_W-1:0]                    slot,
  input  logic                                 slot_take,
  output logic [SLOT_W:0]                      free_count,

  // queue fronts
  output logic [NUM_GROUPS-1:0]                front_valid,
  output logic [NUM_GROUPS-1:0][SLOT_W-1:0]    front_slot,
  output descriptor_t [NUM_GROUPS-1:0]         front_descriptor,
  output logic [NUM_GROUPS-1:0]                front_next_valid,
  output logic [NUM_GROUPS-1:0]                front_next_atomic,
  output logic [NUM_GROUPS-1:0]                front_arriving,
  output logic                                 front_arriving_atomic,
  input  logic                                 front_pop,
  input  logic [GROUP_W-1:0]                   front_pop_group,

  // refill descriptor reads
  output logic                                 descriptor_read,
  output logic [SLOT_W-1:0]                    descriptor_read_slot,
  input  logic                                 descriptor_grant,
  input  descriptor_t                          descriptor_data,

  // operations
  input  logic                                 command_valid,
  input  logic [PORT_W-1:0]                    command_port,
  input  command_word_t                        command_word,
  input  logic [5:0]                           command_words_seen,
  output logic                                 command_accept,
  input  logic                                 switch_valid,
  input  logic [INFLIGHT_W-1:0]                switch_index,
  output logic                                 switch_accept,
  input  logic                                 grant_valid,
  input  logic [INFLIGHT_W-1:0]                grant_index,
  output logic                                 grant_accept,
  input  logic                                 node_valid,
  input  logic [SLOT_W-1:0]                    node_slot,
  input  logic [LIST_W-1:0]                    node_list,
  output logic                                 node_accept,
  input  logic                                 dispatch_valid,
  input  logic [PORT_W-1:0]                    dispatch_port,
  input  logic [SLOT_W-1:0]                    dispatch_slot,
  input  descriptor_t                          dispatch_descriptor,
  input  logic                                 dispatch_direct,
  input  logic [5:0]                           dispatch_word_number,
  input  logic                                 dispatch_blocked,
  output logic                                 dispatch_accept,

  // in-flight table
  input  logic                                 free_valid,
  input  logic [INFLIGHT_W-1:0]                free_index,
  output logic                                 alloc,
  output entry_init_t                          alloc_entry,
  output logic [INFLIGHT_W-1:0]                issue_index,
  input  entry_static_t                        issue_entry,
  output logic [INFLIGHT_W-1:0]                state_index,
  input  entry_state_t                         state_entry,
  output logic [INFLIGHT_W-1:0]                early_index,
  input  entry_state_t                         early_entry,
  input  entry_static_t                        early_static,
  output early_complete_t                      early_complete,
  output entry_update_t                        update,
  output logic [SLOT_W-1:0]                    node_key,
  input  logic                                 node_found,
  output logic                                 node_mark,
  output logic [SLOT_W-1:0]                    member_key,
  output logic [INFLIGHT_W-1:0]                member_exclude,
  input  logic                                 member_found,
  output logic                                 release_valid,
  output logic [AQUEUE_W-1:0]                  release_queue,
  output logic                                 next_waiter_valid,
  output logic [INFLIGHT_W-1:0]                next_waiter_index,
  output logic                                 search_valid,
  output logic [TAG_W-1:0]                     search_tag,
  input  logic                                 search_hold,

  // atomic queues
  input  logic                                 atomic_room,
  output logic                                 atomic_read,
  output logic [AQUEUE_W-1:0]                  atomic_read_index,
  input  queue_word_t                          atomic_data,
  output logic                                 atomic_write,
  output logic [AQUEUE_W-1:0]                  atomic_write_index,
  output queue_word_t                          atomic_write_data,

  // results
  output logic                                 complete_valid,
  output logic [PORT_W-1:0]                    complete_port,
  output logic [NUM_PORTS-1:0]                 handle_error,
  output logic [NUM_PORTS-1:0]                 state_error,
  output logic                                 switch_joined,
  output logic                                 switch_decided,
  output logic                                 issue_held,
  output logic [7:0]                           link_queue_depth
);

  localparam int LINK_DEPTH  = 20;
  localparam int LIST_DEPTH  = 12;
  localparam int LINK_COUNT  = $clog2(LINK_DEPTH + 1);
  localparam int LIST_COUNT  = $clog2(LIST_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Table clearing after reset
  // ---------------------------------------------------------------------------
  logic [8:0] clear_address;
  logic       clearing;

  assign clearing   = ~clear_address[8];
  assign list_ready = ~clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------
  logic                  engine_list_read;
  logic [LIST_W-1:0]     engine_list_read_index;
  queue_word_t           engine_list_data;
  logic                  engine_list_write;
  logic [LIST_W-1:0]     engine_list_write_index;
  queue_word_t           engine_list_write_data;
  logic                  engine_link_read;
  logic [SLOT_W-1:0]     engine_link_read_slot;
  link_word_t            engine_link_data;
  logic                  engine_link_write;
  logic [SLOT_W-1:0]     engine_link_write_slot;
  link_word_t            engine_link_write_data;
  logic                  free_first_valid;
  logic [SLOT_W-1:0]     free_first_slot;
  logic                  free_second_valid;
  logic [SLOT_W-1:0]     free_second_slot;
  logic [4:0]            return_count;
  logic                  issue_allowed;
  logic                  return_room;
  logic                  engine_busy;
  logic [1:0][LINK_COUNT-1:0] link_occupancy;
  logic [1:0][LINK_COUNT-1:0] link_pending;
  logic [3:0][LIST_COUNT-1:0] list_occupancy;

  assign return_room = return_count <= 5'd4;

  always_comb begin
    issue_allowed = ~clearing & atomic_room & return_room;
    for (int m = 0; m < 2; m++) begin
      issue_allowed &= link_occupancy[m] <= LINK_COUNT'(6);
    end
    for (int b = 0; b < 4; b++) begin
      issue_allowed &= list_occupancy[b] <= LIST_COUNT'(2);
    end
  end

  sch_list_engine u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_allowed       (issue_allowed),
    .return_room         (return_room),
    .command_valid       (command_valid),
    .command_port        (command_port),
    .command_word        (command_word),
    .command_words_seen  (command_words_seen),
    .command_accept      (command_accept),
    .switch_valid        (switch_valid),
    .switch_index        (switch_index),
    .switch_accept       (switch_accept),
    .grant_valid         (grant_valid),
    .grant_index         (grant_index),
    .grant_accept        (grant_accept),
    .node_valid          (node_valid),
    .node_slot           (node_slot),
    .node_list           (node_list),
    .node_accept         (node_accept),
    .dispatch_valid      (dispatch_valid),
    .dispatch_port       (dispatch_port),
    .dispatch_slot       (dispatch_slot),
    .dispatch_descriptor (dispatch_descriptor),
    .dispatch_direct     (dispatch_direct),
    .dispatch_word_number (dispatch_word_number),
    .dispatch_blocked    (dispatch_blocked),
    .dispatch_accept     (dispatch_accept),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .alloc               (alloc),
    .alloc_entry         (alloc_entry),
    .issue_index         (issue_index),
    .issue_entry         (issue_entry),
    .state_index         (state_index),
    .state_entry         (state_entry),
    .early_index         (early_index),
    .early_entry         (early_entry),
    .early_static        (early_static),
    .early_complete      (early_complete),
    .update              (update),
    .node_key            (node_key),
    .node_found          (node_found),
    .node_mark           (node_mark),
    .member_key          (member_key),
    .member_exclude      (member_exclude),
    .member_found        (member_found),
    .release_valid       (release_valid),
    .release_queue       (release_queue),
    .next_waiter_valid   (next_waiter_valid),
    .next_waiter_index   (next_waiter_index),
    .search_valid        (search_valid),
    .search_tag          (search_tag),
    .search_hold         (search_hold),
    .list_read           (engine_list_read),
    .list_read_index     (engine_list_read_index),
    .list_data           (engine_list_data),
    .list_write          (engine_list_write),
    .list_write_index    (engine_list_write_index),
    .list_write_data     (engine_list_write_data),
    .link_read           (engine_link_read),
    .link_read_slot      (engine_link_read_slot),
    .link_data           (engine_link_data),
    .link_write          (engine_link_write),
    .link_write_slot     (engine_link_write_slot),
    .link_write_data     (engine_link_write_data),
    .atomic_read         (atomic_read),
    .atomic_read_index   (atomic_read_index),
    .atomic_data         (atomic_data),
    .atomic_write        (atomic_write),
    .atomic_write_index  (atomic_write_index),
    .atomic_write_data   (atomic_write_data),
    .free_first_valid    (free_first_valid),
    .free_first_slot     (free_first_slot),
    .free_second_valid   (free_second_valid),
    .free_second_slot    (free_second_slot),
    .complete_valid      (complete_valid),
    .complete_port       (complete_port),
    .handle_error        (handle_error),
    .state_error         (state_error),
    .switch_joined       (switch_joined),
    .switch_decided      (switch_decided),
    .issue_held          (issue_held),
    .busy                (engine_busy)
  );

  // ---------------------------------------------------------------------------
  // Ordered-list heads and tails, four banks by list[1:0]
  // ---------------------------------------------------------------------------
  logic [2:0][1:0]           list_bank_stage;
  logic [3:0][TABLE_W-1:0]   list_bank_data;

  always_ff @(posedge clk) begin
    list_bank_stage <= {list_bank_stage[1:0], engine_list_read_index[1:0]};
  end

  assign engine_list_data = queue_word_t'(list_bank_data[list_bank_stage[2]]);

  for (genvar b = 0; b < 4; b++) begin : g_list_bank
    logic               port_req;
    logic               port_write;
    logic [7:0]         port_address;
    logic [TABLE_W-1:0] port_wdata;
    logic [TABLE_W-1:0] macro_rdata;
    logic               side_grant;
    logic               side_valid;
    logic [TABLE_W-1:0] side_data;
    logic [LIST_COUNT-1:0] pending;

    sch_memory_port #(
      .ADDRESS_W (8),
      .DATA_W    (TABLE_W),
      .DEPTH     (LIST_DEPTH)
    ) u_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .main_read     (engine_list_read & engine_list_read_index[1:0] == 2'(b)),
      .main_address  (engine_list_read_index[9:2]),
      .main_data     (list_bank_data[b]),
      .side_read     (1'b0),
      .side_address  ('0),
      .side_grant    (side_grant),
      .side_valid    (side_valid),
      .side_data     (side_data),
      .write_valid   ({1'b0, engine_list_write & engine_list_write_index[1:0] == 2'(b)}),
      .write_address ({8'd0, engine_list_write_index[9:2]}),
      .write_data    ({TABLE_W'(0), TABLE_W'(engine_list_write_data)}),
      .occupancy     (list_occupancy[b]),
      .pending_count (pending),
      .macro_req     (port_req),
      .macro_write   (port_write),
      .macro_address (port_address),
      .macro_wdata   (port_wdata),
      .macro_rdata   (macro_rdata)
    );

    sch_sram_256x34 u_macro (
      .clk       (clk),
      .req       (clearing | port_req),
      .write     (clearing | port_write),
      .addr      (clearing ? clear_address[7:0] : port_address),
      .wdata     (clearing ? TABLE_W'(0) : port_wdata),
      .rdata     (macro_rdata),
      .bist      (bist_short),
      .bist_fail (list_fail[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Link memory, two macros by slot[0]
  // ---------------------------------------------------------------------------
  logic [1:0]                pop_read;
  logic [1:0][SLOT_W-1:0]    pop_slot;
  logic [1:0]                pop_grant;
  logic [1:0]                pop_return;
  link_word_t [1:0]          side_word;
  logic                      refill_link_read;
  logic [SLOT_W-1:0]         refill_link_slot;
  logic                      refill_link_grant;
  logic [1:0]                refill_grant_macro;
  logic [2:0]                refill_macro_stage;
  logic [2:0]                engine_macro_stage;
  logic [1:0][LINK_W-1:0]    link_main_data;
  logic                      group_append_write;
  logic [SLOT_W-1:0]         group_append_slot;
  link_word_t                group_append_data;
  logic                      group_append_accept;
  logic                      free_append_write;
  logic [SLOT_W-1:0]         free_append_slot;
  link_word_t                free_append_data;
  logic                      free_append_accept;
  logic                      aux_write;
  logic [SLOT_W-1:0]         aux_slot;
  link_word_t                aux_data;

  // Appends wait while either link buffer is filling, which keeps the slot's
  // macro bit off the enqueue path.
  logic aux_room;

  always_ff @(posedge clk) begin
    aux_room <= link_occupancy[0] <= LINK_COUNT'(6) && link_occupancy[1] <= LINK_COUNT'(6);
  end

  assign group_append_accept = aux_room;
  assign free_append_accept  = ~group_append_write & aux_room;
  assign aux_write           = (group_append_write & group_append_accept) | (free_append_write & free_append_accept);
  assign aux_slot            = group_append_write ? group_append_slot : free_append_slot;
  assign aux_data            = group_append_write ? group_append_data : free_append_data;
  assign refill_link_grant   = |refill_grant_macro;

  always_ff @(posedge clk) begin
    refill_macro_stage <= {refill_macro_stage[1:0], refill_link_slot[0]};
    engine_macro_stage <= {engine_macro_stage[1:0], engine_link_read_slot[0]};
  end

  assign engine_link_data = link_word_t'(link_main_data[engine_macro_stage[2]]);

  for (genvar m = 0; m < 2; m++) begin : g_link
    logic               refill_here;
    logic               side_read;
    logic               side_grant;
    logic               side_valid;
    logic [LINK_W-1:0]  side_data;
    logic [2:0]         pop_stage;
    logic               port_req;
    logic               port_write;
    logic [10:0]        port_address;
    logic [LINK_W-1:0]  port_wdata;
    logic [LINK_W-1:0]  macro_rdata;

    assign refill_here           = refill_link_read & refill_link_slot[0] == 1'(m);
    assign side_read             = pop_read[m] | refill_here;
    assign pop_grant[m]          = side_grant & pop_read[m];
    assign refill_grant_macro[m] = side_grant & ~pop_read[m] & refill_here;
    assign pop_return[m]         = side_valid & pop_stage[2];
    assign side_word[m]          = link_word_t'(side_data);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_stage <= '0;
      end else begin
        pop_stage <= {pop_stage[1:0], pop_grant[m]};
      end
    end

    sch_memory_port #(
      .ADDRESS_W (11),
      .DATA_W    (LINK_W),
      .DEPTH     (LINK_DEPTH)
    ) u_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .main_read     (engine_link_read & engine_link_read_slot[0] == 1'(m)),
      .main_address  (engine_link_read_slot[11:1]),
      .main_data     (link_main_data[m]),
      .side_read     (side_read),
      .side_address  (pop_read[m] ? pop_slot[m][11:1] : refill_link_slot[11:1]),
      .side_grant    (side_grant),
      .side_valid    (side_valid),
      .side_data     (side_data),
      .write_valid   ({aux_write & aux_slot[0] == 1'(m),
                       engine_link_write & engine_link_write_slot[0] == 1'(m)}),
      .write_address ({aux_slot[11:1], engine_link_write_slot[11:1]}),
      .write_data    ({LINK_W'(aux_data), LINK_W'(engine_link_write_data)}),
      .occupancy     (link_occupancy[m]),
      .pending_count (link_pending[m]),
      .macro_req     (port_req),
      .macro_write   (port_write),
      .macro_address (port_address),
      .macro_wdata   (port_wdata),
      .macro_rdata   (macro_rdata)
    );

    sch_sram_2048x39 u_macro (
      .clk       (clk),
      .req       (port_req),
      .write     (port_write),
      .addr      (port_address),
      .wdata     (port_wdata),
      .rdata     (macro_rdata),
      .bist      (bist_long),
      .bist_fail (link_fail[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_queue_depth <= '0;
    end else begin
      link_queue_depth <= 8'(link_pending[0] > link_pending[1] ? link_pending[0] : link_pending[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Free slots
  // ---------------------------------------------------------------------------
  sch_free_slots u_free (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_valid        (slot_valid),
    .slot              (slot),
    .take              (slot_take),
    .free_count        (free_count),
    .free_first_valid  (free_first_valid),
    .free_first_slot   (free_first_slot),
    .free_second_valid (free_second_valid),
    .free_second_slot  (free_second_slot),
    .return_count      (return_count),
    .pop_read          (pop_read),
    .pop_slot          (pop_slot),
    .pop_grant         (pop_grant),
    .pop_return        (pop_return),
    .pop_data          (side_word),
    .append_write      (free_append_write),
    .append_slot       (free_append_slot),
    .append_data       (free_append_data),
    .append_accept     (free_append_accept)
  );

  // ---------------------------------------------------------------------------
  // Group queues
  // ---------------------------------------------------------------------------
  sch_group_queues u_groups (
    .clk                  (clk),
    .rst_n                (rst_n),
    .enqueue_valid        (enqueue_valid),
    .enqueue_slot         (enqueue_slot),
    .enqueue_descriptor   (enqueue_descriptor),
    .enqueue_ready        (enqueue_ready),
    .front_valid          (front_valid),
    .front_slot           (front_slot),
    .front_descriptor     (front_descriptor),
    .front_next_valid     (front_next_valid),
    .front_next_atomic    (front_next_atomic),
    .front_arriving       (front_arriving),
    .front_arriving_atomic (front_arriving_atomic),
    .front_pop            (front_pop),
    .front_pop_group      (front_pop_group),
    .descriptor_read      (descriptor_read),
    .descriptor_read_slot (descriptor_read_slot),
    .descriptor_grant     (descriptor_grant),
    .descriptor_data      (descriptor_data),
    .link_read            (refill_link_read),
    .link_read_slot       (refill_link_slot),
    .link_grant           (refill_link_grant),
    .link_next            (side_word[refill_macro_stage[2]].queue_link),
    .append_write         (group_append_write),
    .append_slot          (group_append_slot),
    .append_data          (group_append_data),
    .append_accept        (group_append_accept)
  );

endmodule
