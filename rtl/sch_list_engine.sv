// =============================================================================
// sch_list_engine.sv : ordered-list and atomic-queue operation pipeline
// =============================================================================

module sch_list_engine
  import sch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        issue_allowed,
  input  logic                        return_room,

  // commands from the ports
  input  logic                        command_valid,
  input  logic [PORT_W-1:0]           command_port,
  input  command_word_t               command_word,
  input  logic [5:0]                  command_words_seen,
  output logic                        command_accept,

  // deferred switches and grants
  input  logic                        switch_valid,
  input  logic [INFLIGHT_W-1:0]       switch_index,
  output logic                        switch_accept,
  input  logic                        grant_valid,
  input  logic [INFLIGHT_W-1:0]       grant_index,
  output logic                        grant_accept,

  // multicast node append
  input  logic                        node_valid,
  input  logic [SLOT_W-1:0]           node_slot,
  input  logic [LIST_W-1:0]           node_list,
  output logic                        node_accept,

  // dispatch of a unicast entry
  input  logic                        dispatch_valid,
  input  logic [PORT_W-1:0]           dispatch_port,
  input  logic [SLOT_W-1:0]           dispatch_slot,
  input  descriptor_t                 dispatch_descriptor,
  input  logic                        dispatch_direct,
  input  logic [5:0]                  dispatch_word_number,
  input  logic                        dispatch_blocked,
  output logic                        dispatch_accept,

  // in-flight table
  input  logic                        free_valid,
  input  logic [INFLIGHT_W-1:0]       free_index,
  output logic                        alloc,
  output entry_init_t                 alloc_entry,
  output logic [INFLIGHT_W-1:0]       issue_index,
  input  entry_static_t               issue_entry,
  output logic [INFLIGHT_W-1:0]       state_index,
  input  entry_state_t                state_entry,
  output logic [INFLIGHT_W-1:0]       early_index,
  input  entry_state_t                early_entry,
  input  entry_static_t               early_static,
  output early_complete_t             early_complete,
  output entry_update_t               update,
  output logic [SLOT_W-1:0]           node_key,
  input  logic                        node_found,
  output logic                        node_mark,
  output logic [SLOT_W-1:0]           member_key,
  output logic [INFLIGHT_W-1:0]       member_exclude,
  input  logic                        member_found,
  output logic                        release_valid,
  output logic [AQUEUE_W-1:0]         release_queue,
  output logic                        next_waiter_valid,
  output logic [INFLIGHT_W-1:0]       next_waiter_index,
  output logic                        search_valid,
  output logic [TAG_W-1:0]            search_tag,
  input  logic                        search_hold,

  // ordered-list heads and tails
  output logic                        list_read,
  output logic [LIST_W-1:0]           list_read_index,
  input  queue_word_t                 list_data,
  output logic                        list_write,
  output logic [LIST_W-1:0]           list_write_index,
  output queue_word_t                 list_write_data,

  // link memory
  output logic                        link_read,
  output logic [SLOT_W-1:0]           link_read_slot,
  input  link_word_t                  link_data,
  output logic                        link_write,
  output logic [SLOT_W-1:0]           link_write_slot,
  output link_word_t                  link_write_data,

  // atomic queues
  output logic                        atomic_read,
  output logic [AQUEUE_W-1:0]         atomic_read_index,
  input  queue_word_t                 atomic_data,
  output logic                        atomic_write,
  output logic [AQUEUE_W-1:0]         atomic_write_index,
  output queue_word_t                 atomic_write_data,

  // results
  output logic                        free_first_valid,
  output logic [SLOT_W-1:0]           free_first_slot,
  output logic                        free_second_valid,
  output logic [SLOT_W-1:0]           free_second_slot,
  output logic                        complete_valid,
  output logic [PORT_W-1:0]           complete_port,
  output logic [NUM_PORTS-1:0]        handle_error,
  output logic [NUM_PORTS-1:0]        state_error,
  output logic                        switch_joined,
  output logic                        switch_decided,
  output logic                        issue_held,
  output logic                        busy
);

  // ---------------------------------------------------------------------------
  // Operation record
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                  valid;
    operation_t            kind;
    logic [INFLIGHT_W-1:0] handle;
    logic [PORT_W-1:0]     port;
    logic [TAG_W-1:0]      tag;
    logic [SLOT_W-1:0]     slot;
    logic [SLOT_W-1:0]     node;
    logic [LIST_W-1:0]     list;
    logic [AQUEUE_W-1:0]   old_queue;
    logic [AQUEUE_W-1:0]   new_queue;
    logic                  listed;
    logic                  atomic;
    logic                  read_list;
    logic [5:0]            words_seen;
    logic                  out_of_range;
    logic                  direct;
    logic                  walked;
    logic                  guessed;
    logic                  chained;
  } operation_record_t;

  operation_record_t stage0;
  operation_record_t stage1;
  operation_record_t stage2;
  operation_record_t stage3;
  operation_record_t stage4;
  operation_record_t stage5;

  // words resolved for stage 5
  queue_word_t list_word;
  link_word_t  link_word;
  queue_word_t atomic_word;
  queue_word_t decided_list_write_data;
  logic        append;
  logic        remove;
  logic        remove_last;

  // ---------------------------------------------------------------------------
  // Follow-up removals of finished nodes
  // ---------------------------------------------------------------------------
  localparam int FOLLOW_DEPTH = 8;

  logic [FOLLOW_DEPTH-1:0][SLOT_W+LIST_W-1:0] follow_store;
  logic [2:0]                                 follow_read;
  logic [2:0]                                 follow_write;
  logic [3:0]                                 follow_count;
  logic                                       follow_push;
  logic                                       follow_queued;
  logic [SLOT_W-1:0]                          follow_slot;
  logic                                       follow_pop;
  logic                                       follow_ready;

  assign follow_ready = follow_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_read  <= '0;
      follow_write <= '0;
      follow_count <= '0;
    end else begin
      follow_read  <= follow_read + 3'(follow_pop);
      follow_write <= follow_write + 3'(follow_queued);
      follow_count <= follow_count + 4'(follow_queued) - 4'(follow_pop);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) follow_count <= 4'(FOLLOW_DEPTH))
    else $error("follow-up queue overflow");

  always_ff @(posedge clk) begin
    if (follow_queued) begin
      follow_store[follow_write] <= {stage5.list, follow_slot};
    end
  end

  // ---------------------------------------------------------------------------
  // Issue, switch path first
  // ---------------------------------------------------------------------------
  logic                  may_issue;
  logic                  hold_issue;
  logic                  walk_inject;
  logic                  walk_want;
  logic                  guess_want;
  logic                  walk_behind;
  logic                  walking;
  logic [1:0]            walk_run;
  logic                  stall_issue;
  logic                  take_follow;
  logic                  take_command;
  logic                  command_issue;
  logic                  side_take;
  logic                  take_switch;
  logic                  take_grant;
  logic                  take_node;
  logic                  take_dispatch;
  logic                  command_in_range;
  logic [LIST_W-1:0]     follow_list;
  logic [SLOT_W-1:0]     follow_node;

  assign may_issue = issue_allowed & ~stall_issue & follow_count <= 4'd2;

  assign command_issue = command_valid & ~side_take;
  assign take_follow   = issue_allowed & ~stall_issue & follow_ready;
  assign take_command  = may_issue & ~take_follow & command_issue;
  assign take_switch   = may_issue & ~take_follow & ~command_issue & switch_valid;
  assign take_grant    = may_issue & ~take_follow & ~command_issue & ~switch_valid & grant_valid;
  assign take_node     = may_issue & ~take_follow & ~command_issue & ~switch_valid & ~grant_valid & node_valid;
  assign take_dispatch = may_issue & ~take_follow & ~command_issue & ~switch_valid & ~grant_valid & ~node_valid
                       & dispatch_valid & free_valid & ~dispatch_blocked & ~walk_behind;

  assign follow_pop      = take_follow;
  assign command_accept  = take_command | side_take;
  assign switch_accept   = take_switch;
  assign grant_accept    = take_grant;
  assign node_accept     = take_node;
  assign dispatch_accept = take_dispatch;

  assign command_in_range = command_word.handle < HANDLE_W'(N_INFLIGHT);
  assign {follow_list, follow_node} = follow_store[follow_read];

  // chosen operation, registered before the table is read
  typedef struct packed {
    logic                  valid;
    operation_t            kind;
    logic [INFLIGHT_W-1:0] handle;
    logic [PORT_W-1:0]     port;
    logic [TAG_W-1:0]      tag;
    logic [SLOT_W-1:0]     slot;
    logic [LIST_W-1:0]     list;
    logic                  listed;
    logic                  atomic;
    logic [5:0]            words_seen;
    logic                  out_of_range;
    logic                  direct;
    logic                  early;
  } chosen_t;

  chosen_t chosen;
  chosen_t chosen_q;

  // ---------------------------------------------------------------------------
  // Early COMPLETE
  // ---------------------------------------------------------------------------
  // A COMPLETE frees its in-flight entry as it is taken, five cycles before
  // the decision stage, when no older operation on the same entry is still in
  // the pipeline, so the state read here is the state that the decision stage
  // would see. This covers an entry in no list, a unicast entry at its list
  // head, and an entry behind its list head while no operation that can move
  // its list's head is in stage 4 or 5. The last condition keeps a head
  // change from marking the entry's node while the entry is being freed,
  // which would leave the node found and never removed. The release shows in
  // the table two cycles after the take, so head changes from stage 3 on find
  // the node finished. A unicast head goes on as the removal of its list
  // node. Any other command, and any failing check, is decided in stage 5 as
  // before.
  function automatic logic on_list(input operation_record_t record, input logic [LIST_W-1:0] list);
    return record.valid & record.read_list & record.list == list & record.kind != OP_DISPATCH;
  endfunction

  function automatic logic names_entry(input logic valid, input operation_t kind,
                                       input logic [INFLIGHT_W-1:0] record_handle,
                                       input logic [INFLIGHT_W-1:0] handle);
    return valid & record_handle == handle & kind != OP_FOLLOW & kind != OP_NODE & kind != OP_FREE;
  endfunction

  logic [INFLIGHT_W-1:0] early_handle;
  logic                  early_hazard;
  logic [5:0]            early_words_since;
  logic                  early_word_seen;
  logic                  early_good;
  logic                  early_take;
  logic                  early_list_hazard;
  logic                  early_behind;
  logic                  early_unicast;

  assign early_handle      = command_word.handle[INFLIGHT_W-1:0];
  assign early_index       = early_handle;
  assign early_hazard      = names_entry(chosen_q.valid & ~chosen_q.early, chosen_q.kind, chosen_q.handle, early_handle)
                           | names_entry(stage1.valid, stage1.kind, stage1.handle, early_handle)
                           | names_entry(stage2.valid, stage2.kind, stage2.handle, early_handle)
                           | names_entry(stage3.valid, stage3.kind, stage3.handle, early_handle)
                           | names_entry(stage4.valid, stage4.kind, stage4.handle, early_handle)
                           | names_entry(stage5.valid, stage5.kind, stage5.handle, early_handle)
                           | (early_complete.valid & early_complete.index == early_handle);
  assign early_words_since = command_words_seen - early_entry.word_number;
  assign early_word_seen   = early_words_since != 6'd0 & ~early_words_since[5];
  assign early_good        = early_entry.valid & early_entry.delivered & early_entry.port == command_port
                           & (early_word_seen | ~early_entry.first) & command_in_range
                           & ~(early_entry.switch_request | early_entry.waiting
                               | (early_entry.pending & ~early_entry.first)
                               | (~early_word_seen & ~early_entry.first))
                           & command_word.opcode == CMD_COMPLETE & ~early_hazard;
  assign early_list_hazard = on_list(stage4, early_static.list) | on_list(stage5, early_static.list);
  assign early_unicast     = early_static.node == early_static.slot;
  assign early_behind      = early_entry.listed & ~early_entry.at_head & ~early_list_hazard;
  assign early_take        = take_command & early_good
                           & (~early_entry.listed | (early_entry.at_head & early_unicast));

  // An early COMPLETE of an entry in no list, or behind its list head, needs
  // no list access. It is taken beside the operation that issues in the same
  // cycle, and the slot that it frees (none for a unicast entry behind its
  // head, whose node leaves at a later head change) waits in a small queue
  // for a cycle in which stage 5 frees no second slot.
  localparam int SIDE_DEPTH = 4;

  logic [SIDE_DEPTH-1:0][SLOT_W-1:0] side_store;
  logic [1:0]                        side_read;
  logic [1:0]                        side_write;
  logic [2:0]                        side_count;
  logic                              side_pop;
  logic                              side_push;
  logic                              decided_free_second_valid;
  logic [SLOT_W-1:0]                 decided_free_second_slot;

  assign side_take = command_valid & early_good & (~early_entry.listed | early_behind)
                   & side_count != 3'(SIDE_DEPTH);
  assign side_push = side_take & (~early_entry.listed | ~early_unicast);
  // A side slot enters the returned-slot queue only while that queue holds at
  // most four, the bound that issue also keeps. Otherwise early completions
  // refill it faster than it drains and overflow its 16 places.
  assign side_pop  = side_count != 3'd0 & ~decided_free_second_valid & return_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_read  <= '0;
      side_write <= '0;
      side_count <= '0;
    end else begin
      side_read  <= side_read + 2'(side_pop);
      side_write <= side_write + 2'(side_push);
      side_count <= side_count + 3'(side_push) - 3'(side_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (side_push) begin
      side_store[side_write] <= early_static.slot;
    end
  end

  assign free_second_valid = decided_free_second_valid | side_pop;
  assign free_second_slot  = decided_free_second_valid ? decided_free_second_slot : side_store[side_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_complete.valid <= 1'b0;
    end else begin
      early_complete.valid <= early_take | side_take;
    end
  end

  always_ff @(posedge clk) begin
    early_complete.index       <= early_handle;
    early_complete.port        <= early_entry.port;
    early_complete.release_tag <= early_entry.hold;
    early_complete.queue       <= early_static.atomic_queue;
  end


  always_comb begin
    chosen        = '0;
    chosen.valid  = take_follow | take_command | take_switch | take_grant | take_node | take_dispatch;
    chosen.handle = command_word.handle[INFLIGHT_W-1:0];
    chosen.port   = command_port;
    chosen.tag    = command_word.tag;
    chosen.kind   = command_word.opcode == CMD_SWITCH ? OP_SWITCH : OP_COMPLETE;
    chosen.words_seen = command_words_seen;
    chosen.out_of_range = ~command_in_range;
    chosen.early  = early_take;
    chosen.slot   = early_static.slot;
    chosen.list   = early_static.list;
    chosen.listed = early_entry.listed;
    if (take_follow) begin
      chosen.kind   = OP_FOLLOW;
      chosen.slot   = follow_node;
      chosen.list   = follow_list;
      chosen.listed = 1'b1;
    end else if (take_switch) begin
      chosen.kind   = OP_SWITCHIN;
      chosen.handle = switch_index;
    end else if (take_grant) begin
      chosen.kind   = OP_GRANT;
      chosen.handle = grant_index;
    end else if (take_node) begin
      chosen.kind   = OP_NODE;
      chosen.slot   = node_slot;
      chosen.list   = node_list;
      chosen.listed = 1'b1;
    end else if (take_dispatch) begin
      chosen.kind   = OP_DISPATCH;
      chosen.handle = free_index;
      chosen.port   = dispatch_port;
      chosen.tag    = dispatch_descriptor.tag;
      chosen.slot   = dispatch_slot;
      chosen.list   = list_hash(dispatch_descriptor.tag);
      chosen.listed = dispatch_descriptor.tag_type != TAG_UNTAGGED;
      chosen.atomic = dispatch_descriptor.tag_type == TAG_ATOMIC;
      chosen.direct = dispatch_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_q.valid <= 1'b0;
    end else if (!stall_issue) begin
      chosen_q.valid <= chosen.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_issue) begin
      chosen_q[$bits(chosen_t)-2:0] <= chosen[$bits(chosen_t)-2:0];
    end
  end

  assign issue_index = chosen_q.handle;

  always_comb begin
    stage0           = '0;
    stage0.valid     = chosen_q.valid;
    stage0.kind      = chosen_q.kind;
    stage0.handle    = chosen_q.handle;
    stage0.port      = issue_entry.port;
    stage0.tag       = chosen_q.tag;
    stage0.slot      = issue_entry.slot;
    stage0.node      = issue_entry.node;
    stage0.list      = issue_entry.list;
    stage0.old_queue = issue_entry.atomic_queue;
    stage0.new_queue = issue_entry.atomic_queue;
    stage0.listed    = issue_entry.listed;
    // A command can reach the table before its entry's dispatch has joined
    // a list, so commands always read their entry's list and decide on the
    // entry's state in stage 5.
    stage0.read_list = issue_entry.listed;
    stage0.words_seen   = chosen_q.words_seen;
    stage0.out_of_range = chosen_q.out_of_range;
    case (chosen_q.kind)
      OP_FOLLOW, OP_NODE: begin
        stage0.walked    = chosen_q.kind == OP_FOLLOW;
        stage0.slot      = chosen_q.slot;
        stage0.node      = chosen_q.slot;
        stage0.list      = chosen_q.list;
        stage0.listed    = 1'b1;
        stage0.read_list = 1'b1;
      end
      OP_COMPLETE, OP_SWITCH: begin
        stage0.port      = chosen_q.port;
        stage0.new_queue = atomic_hash(chosen_q.tag);
        stage0.read_list = 1'b1;
        // The entry may be freed and taken again while the operation waits
        // here, so an early COMPLETE keeps what it read at the take.
        if (chosen_q.early) begin
          stage0.kind      = chosen_q.listed ? OP_FOLLOW : OP_FREE;
          stage0.slot      = chosen_q.slot;
          stage0.node      = chosen_q.slot;
          stage0.list      = chosen_q.list;
          stage0.listed    = chosen_q.listed;
          stage0.read_list = chosen_q.listed;
        end
      end
      OP_SWITCHIN: begin
        stage0.read_list = 1'b1;
      end
      OP_GRANT: begin
        stage0.read_list = 1'b0;
      end
      OP_DISPATCH: begin
        stage0.port      = chosen_q.port;
        stage0.slot      = chosen_q.slot;
        stage0.node      = chosen_q.slot;
        stage0.list      = chosen_q.list;
        stage0.listed    = chosen_q.listed;
        stage0.atomic    = chosen_q.atomic;
        stage0.direct    = chosen_q.direct;
        stage0.read_list = chosen_q.listed;
      end
      default: begin
      end
    endcase
  end

  // entry of a dispatch, written as it issues
  always_comb begin
    alloc                      = take_dispatch;
    alloc_entry.port           = dispatch_port;
    alloc_entry.slot           = dispatch_slot;
    alloc_entry.node           = dispatch_slot;
    alloc_entry.list           = list_hash(dispatch_descriptor.tag);
    alloc_entry.tag            = dispatch_descriptor.tag;
    alloc_entry.atomic_queue   = atomic_hash(dispatch_descriptor.tag);
    alloc_entry.listed         = 1'b0;
    alloc_entry.pending        = 1'b0;
    alloc_entry.switch_request = 1'b0;
    alloc_entry.atomic_arrival = dispatch_descriptor.tag_type == TAG_ATOMIC;
    alloc_entry.delivered      = dispatch_direct;
    alloc_entry.word_number    = dispatch_word_number;
  end

  // ---------------------------------------------------------------------------
  // Issue hold
  // ---------------------------------------------------------------------------
  // Two operations in a row on one waiter queue are pulled a cycle apart,
  // because the second resolves its reads in stage 4 while the first is
  // still deciding in stage 5. Operations on one list follow each other
  // back to back, the second taking its list and link words from the first.
  function automatic logic queue_operation(input operation_record_t record);
    return record.kind == OP_SWITCH || record.kind == OP_SWITCHIN || record.kind == OP_GRANT;
  endfunction

  assign hold_issue = stage1.valid & stage2.valid & queue_operation(stage1) & queue_operation(stage2)
                    & stage1.new_queue == stage2.new_queue;

  // ---------------------------------------------------------------------------
  // Walk over finished nodes
  // ---------------------------------------------------------------------------
  // A removal that follows another one in stage 1 takes the next place for the
  // node behind its own, guessed from the links of the last appends. The
  // guess goes on past stage 4 only if the removal ahead of it finds that
  // node finished and makes it the head. A removal in stage 4 with no guess
  // behind it takes stage 1 for the next node itself, whose link is read
  // there while the removal decides. A walk thus removes two nodes every four
  // cycles, where the follow-up queue takes seven for one.
  localparam int GUESS_DEPTH = 32;

  logic [GUESS_DEPTH-1:0]             guess_valid;
  logic [GUESS_DEPTH-1:0][SLOT_W-1:0] guess_node;
  logic [GUESS_DEPTH-1:0][SLOT_W-1:0] guess_next;
  logic [$clog2(GUESS_DEPTH)-1:0]     guess_write;
  logic [SLOT_W-1:0]                  guess_key;
  logic                               guess_hit;
  logic                               guess_found;
  logic                               walk_void;
  logic                               walk_last;
  logic [SLOT_W-1:0]                  guess_slot;
  logic                               guess_inject;
  logic                               guess_kept;
  operation_record_t                  guess_record;
  operation_record_t                  walk_record;
  logic                               stage1_walk;
  logic                               walk_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guess_valid <= '0;
      guess_write <= '0;
    end else if (append && list_word.occupied) begin
      guess_valid[guess_write] <= 1'b1;
      guess_write              <= guess_write + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (append && list_word.occupied) begin
      guess_node[guess_write] <= list_word.tail;
      guess_next[guess_write] <= stage5.slot;
    end
  end

  // A removal that was dropped, or that takes its list's last node, whose
  // link word was never written, gives no next node to look up or read.
  assign walk_void = stage1_walk & (~stage5.valid | walk_last);
  assign guess_key = stage1_walk ? link_word.queue_link : stage1.node;

  always_comb begin
    guess_hit  = 1'b0;
    guess_slot = '0;
    for (int i = 0; i < GUESS_DEPTH; i++) begin
      if (guess_valid[i] && guess_node[i] == guess_key) begin
        guess_hit  = 1'b1;
        guess_slot |= guess_next[i];
      end
    end
  end

  assign guess_found  = guess_hit & ~walk_void;
  assign guess_want   = stage1.valid & stage1.kind == OP_FOLLOW & stage1.walked & ~stage1.guessed & ~walk_want;
  assign guess_inject = guess_want & issue_allowed;
  assign guess_kept   = stage4.valid & stage4.guessed & follow_push & link_word.queue_link == stage4.node;

  always_comb begin
    guess_record           = '0;
    guess_record.valid     = guess_found;
    guess_record.kind      = OP_FOLLOW;
    guess_record.slot      = guess_slot;
    guess_record.node      = guess_slot;
    guess_record.list      = stage1.list;
    guess_record.listed    = 1'b1;
    guess_record.read_list = 1'b1;
    guess_record.walked    = 1'b1;
    guess_record.guessed   = 1'b1;
  end

  // A long walk whose next node is older than the appends kept here moves a
  // node every four cycles, slower than dispatches can add them, and would
  // fall ever further behind. Dispatches wait until the walk finds its nodes
  // here again or ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_behind <= 1'b0;
    end else if (guess_inject) begin
      walk_behind <= ~guess_hit & ~walk_void & walk_run == 2'd3;
    end else if (!walking) begin
      walk_behind <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_run <= '0;
    end else if (remove) begin
      walk_run <= follow_push ? walk_run + 2'(walk_run != 2'd3) : 2'd0;
    end
  end

  function automatic logic follow_operation(input operation_record_t record);
    return record.valid & record.kind == OP_FOLLOW;
  endfunction

  assign walking = follow_operation(stage2) | follow_operation(stage3) | follow_operation(stage4)
                 | follow_operation(stage5) | follow_ready;

  assign follow_queued = follow_push & ~(stage1_walk & ~walk_void) & ~guess_kept;
  assign walk_push     = follow_push & ~walk_void;
  assign walk_want     = stage4.valid & stage4.kind == OP_FOLLOW & stage4.walked & ~stage4.chained
                       & (~stage4.guessed | follow_operation(stage5)) & ~hold_issue;
  assign walk_inject   = walk_want & issue_allowed;

  // Issue stops for a place that a walk wants, from registers alone, and the
  // place stays empty when the walk may not take it.
  assign stall_issue   = hold_issue | walk_want | guess_want;

  always_comb begin
    walk_record           = '0;
    walk_record.valid     = 1'b1;
    walk_record.kind      = OP_FOLLOW;
    walk_record.list      = stage4.list;
    walk_record.listed    = 1'b1;
    walk_record.read_list = 1'b1;
    walk_record.walked    = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
      stage4.valid <= 1'b0;
      stage5.valid <= 1'b0;
      stage1_walk  <= 1'b0;
    end else begin
      if (!hold_issue) begin
        stage1.valid <= walk_inject | (guess_inject & guess_found) | (~walk_want & ~guess_want & stage0.valid);
        stage1_walk  <= walk_inject;
      end
      stage2.valid <= stage1.valid & ~hold_issue & (~stage1_walk | walk_push);
      stage3.valid <= stage2.valid;
      stage4.valid <= stage3.valid;
      stage5.valid <= stage4.valid & (~stage4.guessed | guess_kept);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_issue) begin
      if (walk_inject) begin
        stage1[$bits(operation_record_t)-2:0] <= walk_record[$bits(operation_record_t)-2:0];
      end else if (guess_inject) begin
        stage1[$bits(operation_record_t)-2:0] <= guess_record[$bits(operation_record_t)-2:0];
      end else begin
        stage1[$bits(operation_record_t)-2:0] <= stage0[$bits(operation_record_t)-2:0];
      end
    end
    stage2[$bits(operation_record_t)-2:0] <= stage1[$bits(operation_record_t)-2:0];
    stage2.chained <= guess_inject & guess_found;
    if (stage1_walk) begin
      stage2.slot <= link_word.queue_link;
      stage2.node <= link_word.queue_link;
    end
    stage3[$bits(operation_record_t)-2:0] <= stage2[$bits(operation_record_t)-2:0];
    stage4[$bits(operation_record_t)-2:0] <= stage3[$bits(operation_record_t)-2:0];
    stage5[$bits(operation_record_t)-2:0] <= stage4[$bits(operation_record_t)-2:0];
  end

  // ---------------------------------------------------------------------------
  // Copies of head and tail words
  // ---------------------------------------------------------------------------
  // Every list operation leaves its list's word in one of the copies, and the
  // table is written only when a copy is given to another list. An operation
  // whose list is held reads no table word. The copies are searched in stage
  // 0. When stage 5 takes a copy for its list, a later operation on that list
  // is moved onto the copy, because its table read can miss the newer word.
  typedef struct packed {
    logic              occupied;
    logic [SLOT_W-1:0] tail;
    logic [SLOT_W-1:0] head;
  } copy_word_t;

  logic [LIST_COPIES-1:0]             copy_valid;
  logic [LIST_COPIES-1:0][LIST_W-1:0] copy_list;
  copy_word_t [LIST_COPIES-1:0]       copy_word;
  logic [LIST_COPIES-1:0]             copy_stale;
  logic [LIST_COPIES-1:0]             copy_table_empty;
  logic [LIST_COPIES-1:0]             copy_match;
  logic [LIST_COPIES-1:0]             copy_lookup;
  logic [LIST_COPIES-1:0]             copy_in_use;
  logic [LIST_COPIES-1:0]             copy_spare;
  logic [LIST_COPIES-1:0]             copy_victim;
  logic [LIST_COPIES-1:0]             copy_taken;
  logic                               copy_allocate;
  logic                               allocate_match;
  logic [LIST_COPIES-1:0]             stage1_copy;
  logic [LIST_COPIES-1:0]             stage2_copy;
  logic [LIST_COPIES-1:0]             stage3_copy;
  logic [LIST_COPIES-1:0]             stage4_copy;
  logic [LIST_COPIES-1:0]             stage5_copy;
  logic                               stage1_cached;
  logic [LIST_COPIES-1:0]             walk_copy;
  logic [LIST_COPIES-1:0]             guess_copy;
  copy_word_t                         copy_read;
  logic                               copy_write;
  logic [LIST_COPIES-1:0]             copy_write_entry;
  copy_word_t                         copy_write_word;
  logic                               copy_write_new;
  logic                               copy_write_changed;
  logic                               copy_write_table_empty;

  function automatic logic [LIST_COPIES-1:0] lowest(input logic [LIST_COPIES-1:0] vector);
    return vector & (~vector + LIST_COPIES'(1));
  endfunction

  function automatic logic moved(input operation_record_t record, input logic allocate,
                                 input logic [LIST_W-1:0] list);
    return allocate & record.valid & record.read_list & record.list == list;
  endfunction

  // a copy taken in stage 5 for a list that misses
  assign copy_allocate = stage5.valid & stage5.read_list & ~|stage5_copy;
  assign copy_taken    = copy_allocate ? copy_victim : '0;

  // Copies held by operations in flight are kept. Of the rest, one with no
  // list or an empty word goes first, then the one of lowest index.
  assign copy_in_use = stage1_copy | stage2_copy | stage3_copy | stage4_copy
                     | (copy_write ? copy_write_entry : '0);

  always_comb begin
    for (int i = 0; i < LIST_COPIES; i++) begin
      copy_spare[i] = ~copy_in_use[i] & ~(copy_valid[i] & copy_word[i].occupied);
    end
    copy_victim = |copy_spare ? lowest(copy_spare) : lowest(~copy_in_use);
  end

  // search in stage 0, with the copy taken in this cycle
  always_comb begin
    for (int i = 0; i < LIST_COPIES; i++) begin
      copy_match[i] = copy_valid[i] & copy_list[i] == stage0.list;
    end
  end

  assign allocate_match = copy_allocate & stage5.list == stage0.list;
  assign walk_copy      = moved(stage4, copy_allocate, stage5.list) ? copy_victim : stage4_copy;
  assign guess_copy     = moved(stage1, copy_allocate, stage5.list) ? copy_victim : stage1_copy;
  assign copy_lookup    = stage0.valid & stage0.read_list
                        ? (copy_match & ~copy_taken) | (allocate_match ? copy_victim : '0) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_copy   <= '0;
      stage1_cached <= 1'b0;
      stage2_copy   <= '0;
      stage3_copy   <= '0;
      stage4_copy   <= '0;
      stage5_copy   <= '0;
    end else begin
      if (!hold_issue && walk_inject) begin
        stage1_copy   <= walk_copy;
        stage1_cached <= |walk_copy;
      end else if (!hold_issue && guess_inject) begin
        stage1_copy   <= guess_copy;
        stage1_cached <= |guess_copy;
      end else if (!hold_issue) begin
        stage1_copy   <= copy_lookup;
        stage1_cached <= |copy_lookup;
      end else if (moved(stage1, copy_allocate, stage5.list)) begin
        stage1_copy   <= copy_victim;
        stage1_cached <= 1'b1;
      end
      if (hold_issue) begin
        stage2_copy <= '0;
      end else if (moved(stage1, copy_allocate, stage5.list)) begin
        stage2_copy <= copy_victim;
      end else begin
        stage2_copy <= stage1_copy;
      end
      stage3_copy <= moved(stage2, copy_allocate, stage5.list) ? copy_victim : stage2_copy;
      stage4_copy <= moved(stage3, copy_allocate, stage5.list) ? copy_victim : stage3_copy;
      stage5_copy <= walk_copy;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) copy_allocate |-> (copy_victim & ~copy_in_use) != '0)
    else $error("no free copy of a head and tail word");

  function automatic logic copies_distinct(input logic [LIST_COPIES-1:0] valid,
                                           input logic [LIST_COPIES-1:0][LIST_W-1:0] list);
    for (int i = 0; i < LIST_COPIES; i++) begin
      for (int j = i + 1; j < LIST_COPIES; j++) begin
        if (valid[i] && valid[j] && list[i] == list[j]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) copies_distinct(copy_valid, copy_list))
    else $error("two copies of one head and tail word");

  // read in stage 4, with the word written in this cycle
  always_comb begin
    copy_read = '0;
    for (int i = 0; i < LIST_COPIES; i++) begin
      copy_read |= copy_word[i] & {$bits(copy_word_t){stage4_copy[i]}};
    end
    if (copy_write && (copy_write_entry & stage4_copy) != '0) begin
      copy_read = copy_write_word;
    end
  end

  // resolved words, registered at the end of stage 4
  logic        list_forward;
  logic        link_forward;
  link_word_t  appended_link;

  // An operation right behind one on its list takes the word that stage 5
  // decides now, and the link that an append there writes to its node.
  assign list_forward  = stage4.valid & stage4.read_list & stage5.valid & stage5.read_list
                       & stage4.list == stage5.list;
  assign link_forward  = list_forward & append & list_word.occupied & list_word.tail == stage4.node;

  always_comb begin
    appended_link            = '0;
    appended_link.queue_link = stage5.slot;
  end

  // Whether stage 4 holds its list's last node, registered so that the link
  // read of the next node depends on no compare. An operation off the copies
  // and not forwarded counts as the last.
  logic [SLOT_W-1:0] stage4_tail;

  assign stage4_tail = list_forward ? (append ? stage5.slot : list_word.tail) : copy_read.tail;

  always_ff @(posedge clk) begin
    walk_last <= ~(list_forward | |stage4_copy) | stage4_tail == stage4.node;
  end

  always_ff @(posedge clk) begin
    if (list_forward) begin
      list_word <= decided_list_write_data;
    end else begin
      list_word <= |stage4_copy ? queue_word_t'({9'd0, copy_read}) : list_data;
    end
    link_word   <= link_forward ? appended_link : link_data;
    atomic_word <= atomic_data;
  end

  assign busy = chosen_q.valid | stage1.valid | stage2.valid | stage3.valid | stage4.valid | stage5.valid
              | follow_ready | side_count != 3'd0;

  // ---------------------------------------------------------------------------
  // Reads, stage 1
  // ---------------------------------------------------------------------------
  always_comb begin
    list_read         = stage1.valid & stage1.read_list & ~stage1_cached & ~stage1_walk;
    list_read_index   = stage1.list;
    atomic_read       = stage1.valid & (stage1.kind == OP_SWITCH || stage1.kind == OP_SWITCHIN
                                        || stage1.kind == OP_GRANT);
    atomic_read_index = stage1.new_queue;
    link_read         = stage1.valid & ~walk_void
                      & ((stage1.kind == OP_GRANT) | (stage1.read_list & stage1.kind != OP_DISPATCH & stage1.kind != OP_NODE));
    link_read_slot    = stage1.kind == OP_GRANT ? stage1.slot : stage1.node;
    if (stage1_walk) begin
      link_read_slot  = link_word.queue_link;
    end
  end

  // other members of the node, compared in stage 4
  assign member_key = stage4.node;

  // A switch command looks for a holder of its new tag in stages 3 and 4. With no
  // holder and an empty waiter queue it is granted in stage 5 without waiting
  // for a grant test. A grant made in either of the two cycles before on the
  // same waiter queue may be missing from that search, so it sends the switch
  // the usual way.
  logic                fast_hold;
  logic [1:0]               last_grant_valid;
  logic [1:0][AQUEUE_W-1:0] last_grant_queue;
  logic                fast_grant;

  assign search_valid = stage2.valid & stage2.kind == OP_SWITCH;
  assign search_tag   = stage2.tag;

  always_ff @(posedge clk) begin
    fast_hold <= search_hold;
  end

  // Memory writes leave from registers after the decision. The memory ports
  // compare their read-backs with these registers as well. The list word
  // decided here goes to its copy, and the table gets the word of a copy
  // given up.
  logic                decided_list_write;
  logic                flush;
  logic [LIST_W-1:0]   flush_list;
  copy_word_t          flush_word;
  logic                decided_link_write;
  logic [SLOT_W-1:0]   decided_link_write_slot;
  link_word_t          decided_link_write_data;
  logic                decided_atomic_write;
  logic [AQUEUE_W-1:0] decided_atomic_write_index;
  queue_word_t         decided_atomic_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_write   <= 1'b0;
      link_write   <= 1'b0;
      atomic_write <= 1'b0;
    end else begin
      list_write   <= flush;
      link_write   <= decided_link_write;
      atomic_write <= decided_atomic_write;
    end
  end

  always_ff @(posedge clk) begin
    list_write_index   <= flush_list;
    list_write_data    <= queue_word_t'({9'd0, flush_word});
    link_write_slot    <= decided_link_write_slot;
    link_write_data    <= decided_link_write_data;
    atomic_write_index <= decided_atomic_write_index;
    atomic_write_data  <= decided_atomic_write_data;
  end

  // ---------------------------------------------------------------------------
  // Decision, stage 5
  // ---------------------------------------------------------------------------
  entry_state_t entry;
  logic         is_command;
  logic         handle_good;
  logic         state_good;
  logic         complete;
  logic         switch_command;
  logic         switch_deferred;
  logic         switch_now;
  logic         leave_list;
  logic         unicast_node;
  logic         grant;
  logic         release_tag;

  assign state_index    = stage5.handle;
  assign entry          = state_entry;
  assign member_exclude = stage5.handle;

  assign is_command   = stage5.valid & (stage5.kind == OP_COMPLETE || stage5.kind == OP_SWITCH);
  // The entry's latest word counts as seen by its port only if the port had
  // transferred it when the command crossed the pins. An unseen first
  // delivery leaves the handle unknown to the port, an unseen grant leaves
  // the earlier switch waiting.
  logic [5:0] words_since;
  logic       word_seen;

  assign words_since  = stage5.words_seen - entry.word_number;
  assign word_seen    = words_since != 6'd0 & ~words_since[5];
  assign handle_good  = entry.valid & entry.delivered & entry.port == stage5.port & (word_seen | ~entry.first)
                      & ~stage5.out_of_range;
  assign state_good   = ~(entry.switch_request | entry.waiting | (entry.pending & ~entry.first)
                          | (~word_seen & ~entry.first));
  assign unicast_node = stage5.node == stage5.slot;

  assign complete        = is_command & handle_good & state_good & stage5.kind == OP_COMPLETE;
  assign switch_command  = is_command & handle_good & state_good & stage5.kind == OP_SWITCH;
  assign switch_now      = (switch_command | (stage5.valid & stage5.kind == OP_SWITCHIN & entry.valid
                                              & entry.switch_request))
                         & (~entry.listed | (entry.at_head & stage5.read_list));
  assign switch_deferred = switch_command & entry.listed & ~entry.at_head;
  assign leave_list      = entry.listed & entry.at_head & stage5.read_list & (complete | switch_now);
  assign grant           = stage5.valid & stage5.kind == OP_GRANT & entry.valid & entry.waiting;
  assign release_tag     = (complete | switch_now) & entry.hold;

  assign fast_grant  = switch_now & switch_command & ~atomic_word.occupied & ~fast_hold
                     & ~(last_grant_valid[0] & last_grant_queue[0] == stage5.new_queue)
                     & ~(last_grant_valid[1] & last_grant_queue[1] == stage5.new_queue);
  assign remove      = (stage5.valid & stage5.kind == OP_FOLLOW) | (leave_list & (unicast_node | ~member_found));
  assign remove_last = list_word.tail == stage5.node;
  assign append      = stage5.valid & stage5.read_list
                     & (stage5.kind == OP_DISPATCH || stage5.kind == OP_NODE);

  always_comb begin
    decided_list_write        = 1'b0;
    decided_list_write_data   = list_word;
    decided_link_write        = 1'b0;
    decided_link_write_slot   = list_word.tail;
    decided_link_write_data   = '0;
    decided_atomic_write      = 1'b0;
    decided_atomic_write_index = stage5.new_queue;
    decided_atomic_write_data = '0;
    node_key          = stage5.kind == OP_NODE ? stage5.slot : link_word.queue_link;
    node_mark         = 1'b0;
    follow_push       = 1'b0;
    follow_slot       = node_key;
    next_waiter_valid = 1'b0;
    next_waiter_index = link_word.aux[INFLIGHT_W-1:0];
    release_valid     = release_tag;
    release_queue     = stage5.old_queue;
    free_first_valid  = 1'b0;
    free_first_slot   = stage5.slot;
    decided_free_second_valid = 1'b0;
    decided_free_second_slot  = stage5.node;
    switch_joined     = 1'b0;

    update       = '0;
    update.index = stage5.handle;
    update.tag   = stage5.tag;

    // append to an ordered list
    if (append) begin
      decided_list_write = 1'b1;
      if (!list_word.occupied) begin
        decided_list_write_data.occupied = 1'b1;
        decided_list_write_data.head     = stage5.slot;
        decided_list_write_data.tail     = stage5.slot;
        if (stage5.kind == OP_NODE) begin
          node_mark   = 1'b1;
          follow_push = ~node_found;
        end
      end else begin
        decided_list_write_data.occupied  = 1'b1;
        decided_list_write_data.head      = list_word.head;
        decided_list_write_data.tail      = stage5.slot;
        decided_link_write                = 1'b1;
        decided_link_write_slot           = list_word.tail;
        decided_link_write_data.queue_link = stage5.slot;
      end
    end

    // head node leaves its list
    if (remove) begin
      decided_list_write = 1'b1;
      if (remove_last) begin
        decided_list_write_data = '0;
      end else begin
        decided_list_write_data.occupied = 1'b1;
        decided_list_write_data.head     = link_word.queue_link;
        decided_list_write_data.tail     = list_word.tail;
        node_mark                = 1'b1;
        follow_push              = ~node_found;
      end
    end

    // dispatch
    if (stage5.valid && stage5.kind == OP_DISPATCH) begin
      update.valid       = 1'b1;
      update.listed_set  = stage5.listed;
      update.at_head_set = stage5.listed & ~list_word.occupied;
      update.switch_set  = stage5.atomic;
      update.pending_set = ~stage5.atomic & ~stage5.direct;
      update.pending_first = 1'b1;
    end

    // finished node
    if (stage5.valid && stage5.kind == OP_FOLLOW) begin
      free_first_valid = 1'b1;
      free_first_slot  = stage5.node;
    end

    // slot of an entry completed early
    if (stage5.valid && stage5.kind == OP_FREE) begin
      free_first_valid = 1'b1;
    end

    // complete
    if (complete) begin
      update.valid         = 1'b1;
      update.release_entry = 1'b1;
      free_first_valid     = ~entry.listed | ~unicast_node | entry.at_head;
      decided_free_second_valid = leave_list & ~unicast_node & ~member_found;
    end

    // switch waits for the list head
    if (switch_deferred) begin
      update.valid      = 1'b1;
      update.tag_write  = 1'b1;
      update.switch_set = 1'b1;
    end

    // switch joins its waiter queue
    if (switch_now) begin
      update.valid         = 1'b1;
      update.tag_write     = switch_command;
      update.listed_clear  = 1'b1;
      update.at_head_clear = 1'b1;
      update.switch_clear  = 1'b1;
      update.hold_clear    = 1'b1;
      update.waiting_set   = 1'b1;
      decided_free_second_valid = leave_list & ~unicast_node & ~member_found;
      decided_atomic_write         = 1'b1;
      switch_joined        = 1'b1;
      if (fast_grant) begin
        decided_atomic_write          = 1'b0;
        update.waiting_set    = 1'b0;
        update.hold_set       = 1'b1;
        update.pending_set    = 1'b1;
        update.pending_first  = ~entry.delivered;
      end else if (!atomic_word.occupied) begin
        decided_atomic_write_data.occupied = 1'b1;
        decided_atomic_write_data.head     = stage5.slot;
        decided_atomic_write_data.tail     = stage5.slot;
        update.queue_head_set      = 1'b1;
      end else begin
        decided_atomic_write_data.occupied  = 1'b1;
        decided_atomic_write_data.head      = atomic_word.head;
        decided_atomic_write_data.tail      = stage5.slot;
        decided_link_write                  = 1'b1;
        decided_link_write_slot             = atomic_word.tail;
        decided_link_write_data.atomic_link = stage5.slot;
        decided_link_write_data.aux         = 15'(stage5.handle);
      end
    end

    // deferred switch that found its entry changed
    if (stage5.valid && stage5.kind == OP_SWITCHIN && !switch_now) begin
      update.valid = 1'b1;
    end

    // grant pops its waiter queue
    if (grant) begin
      update.valid            = 1'b1;
      update.waiting_clear    = 1'b1;
      update.queue_head_clear = 1'b1;
      update.hold_set         = 1'b1;
      update.pending_set      = 1'b1;
      update.pending_first    = ~entry.delivered;
      decided_atomic_write            = 1'b1;
      if (atomic_word.tail == stage5.slot) begin
        decided_atomic_write_data = '0;
      end else begin
        decided_atomic_write_data.occupied = 1'b1;
        decided_atomic_write_data.head     = link_word.atomic_link;
        decided_atomic_write_data.tail     = atomic_word.tail;
        next_waiter_valid          = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Copy update
  // ---------------------------------------------------------------------------
  // A copy given up is written back only when its word differs from the
  // table's. A word that is empty, in a copy loaded from an empty table word,
  // needs no write.
  always_comb begin
    flush_list = '0;
    flush_word = '0;
    for (int i = 0; i < LIST_COPIES; i++) begin
      flush_list |= copy_list[i] & {LIST_W{copy_victim[i]}};
      flush_word |= copy_word[i] & {$bits(copy_word_t){copy_victim[i]}};
    end
  end

  assign flush = copy_allocate & (copy_victim & copy_valid & copy_stale) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= '0;
    end else begin
      copy_valid <= copy_valid | copy_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_COPIES; i++) begin
      if (copy_taken[i]) begin
        copy_list[i] <= stage5.list;
      end
    end
  end

  // word written a cycle after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_write <= 1'b0;
    end else begin
      copy_write <= stage5.valid & stage5.read_list;
    end
  end

  always_ff @(posedge clk) begin
    copy_write_entry       <= stage5_copy | copy_taken;
    copy_write_new         <= copy_allocate;
    copy_write_changed     <= decided_list_write;
    copy_write_table_empty <= ~list_word.occupied;
    copy_write_word        <= {decided_list_write_data.occupied, decided_list_write_data.tail,
                               decided_list_write_data.head};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_COPIES; i++) begin
      if (copy_write && copy_write_entry[i]) begin
        copy_word[i] <= copy_write_word;
        if (copy_write_new) begin
          copy_table_empty[i] <= copy_write_table_empty;
          copy_stale[i]       <= copy_write_changed & ~(copy_write_table_empty & ~copy_write_word.occupied);
        end else if (copy_write_changed) begin
          copy_stale[i]       <= ~(copy_table_empty[i] & ~copy_write_word.occupied);
        end
      end
    end
  end

  // A switch command that is not held back decides six cycles after it is taken, and one that finds
  // its entry at the head of its list, or in none, joins its waiter queue then.
  assign switch_decided = is_command & stage5.kind == OP_SWITCH;
  assign issue_held     = stall_issue;

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(take_command && command_in_range && command_word.opcode == CMD_SWITCH, 6)
    && !$past(stall_issue, 5) && !$past(stall_issue, 4) |-> switch_decided)
    else $error("switch command not decided five cycles after it was taken");

  assert property (@(posedge clk) disable iff (!rst_n)
    switch_command && (entry.at_head || !entry.listed) |-> switch_joined)
    else $error("switch at its list head did not join its waiter queue");

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      handle_error   <= '0;
      state_error    <= '0;
    end else begin
      complete_valid <= complete;
      handle_error   <= '0;
      state_error    <= '0;
      if (is_command && !handle_good) begin
        handle_error[stage5.port] <= 1'b1;
      end
      if (is_command && handle_good && !state_good) begin
        state_error[stage5.port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    complete_port <= entry.port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_valid <= '0;
    end else begin
      last_grant_valid <= {last_grant_valid[0], grant | fast_grant};
    end
  end

  always_ff @(posedge clk) begin
    last_grant_queue <= {last_grant_queue[0], stage5.new_queue};
  end

endmodule
