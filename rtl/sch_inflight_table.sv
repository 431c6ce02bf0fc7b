// =============================================================================
// sch_inflight_table.sv : in-flight entries, tag and node searches
// =============================================================================

module sch_inflight_table
  import sch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // allocation
  output logic                        free_valid,
  output logic [INFLIGHT_W-1:0]       free_index,
  output logic [INFLIGHT_W:0]         used_count,
  input  logic                        alloc,
  input  entry_init_t                 alloc_entry,

  // engine reads
  input  logic [INFLIGHT_W-1:0]       issue_index,
  output entry_static_t               issue_entry,
  input  logic [INFLIGHT_W-1:0]       state_index,
  output entry_state_t                state_entry,
  input  logic [INFLIGHT_W-1:0]       early_index,
  output entry_state_t                early_entry,
  output entry_static_t               early_static,
  input  early_complete_t             early_complete,

  // engine decision
  input  entry_update_t               update,
  input  logic [SLOT_W-1:0]           node_key,
  output logic                        node_found,
  input  logic                        node_mark,
  input  logic [SLOT_W-1:0]           member_key,
  input  logic [INFLIGHT_W-1:0]       member_exclude,
  output logic                        member_found,
  input  logic                        release_valid,
  input  logic [AQUEUE_W-1:0]         release_queue,
  input  logic                        next_waiter_valid,
  input  logic [INFLIGHT_W-1:0]       next_waiter_index,

  // tag search: the engine first, then a and b in turn
  input  logic                        search_engine_valid,
  input  logic [TAG_W-1:0]            search_engine_tag,
  input  logic                        search_a_valid,
  input  logic [TAG_W-1:0]            search_a_tag,
  output logic                        search_a_grant,
  input  logic                        search_b_valid,
  input  logic [TAG_W-1:0]            search_b_tag,
  output logic                        search_b_grant,
  output logic                        search_done,
  output logic                        search_owner_b,
  output logic                        search_owner_engine,
  output logic                        search_hold,
  output logic                        search_undelivered,

  // delivery choice
  input  logic [NUM_PORTS-1:0]        port_busy,
  output logic [NUM_PORTS-1:0]        port_pending,
  output logic                        deliver_valid,
  output logic [INFLIGHT_W-1:0]       deliver_index,
  output logic [SLOT_W-1:0]           deliver_slot,
  output logic [TAG_W-1:0]            deliver_tag,
  output logic                        deliver_first,
  output logic                        deliver_atomic,
  output logic [PORT_W-1:0]           deliver_port,
  input  logic                        deliver_take,
  input  logic [5:0]                  deliver_number,

  // grant test choice
  output logic                        test_valid,
  output logic [INFLIGHT_W-1:0]       test_index,
  output logic [TAG_W-1:0]            test_tag,
  input  logic                        test_take,
  input  logic                        test_blocked,
  input  logic [INFLIGHT_W-1:0]       test_blocked_index,

  // deferred switch choice
  output logic                        switch_valid,
  output logic [INFLIGHT_W-1:0]       switch_index,
  input  logic                        switch_take
);

  localparam int N = N_INFLIGHT;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [N-1:0]                valid;
  logic [N-1:0]                listed;
  logic [N-1:0]                at_head;
  logic [N-1:0]                delivered;
  logic [N-1:0]                pending;
  logic [N-1:0]                first;
  logic [N-1:0]                switch_request;
  logic [N-1:0]                switching;
  logic [N-1:0]                waiting;
  logic [N-1:0]                queue_head;
  logic [N-1:0]                hold;
  logic [N-1:0]                retest;
  logic [N-1:0]                granting;
  logic [N-1:0]                atomic_arrival;
  logic [N-1:0][PORT_W-1:0]    port;
  logic [N-1:0][SLOT_W-1:0]    slot;
  logic [N-1:0][SLOT_W-1:0]    node;
  logic [N-1:0][LIST_W-1:0]    list;
  logic [N-1:0][TAG_W-1:0]     tag;
  logic [N-1:0][AQUEUE_W-1:0]  atomic_queue;
  logic [N-1:0][5:0]           word_number;

  // ---------------------------------------------------------------------------
  // Searches
  // ---------------------------------------------------------------------------
  logic [N-1:0] node_match;
  logic [N-1:0] member_match_q;
  logic [N-1:0] member_exclude_mask;
  logic [N-1:0] release_match;
  logic [N-1:0] early_release_match;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      node_match[i]          = valid[i] & listed[i] & (node[i] == node_key);
      member_exclude_mask[i] = member_exclude == INFLIGHT_W'(i);
      release_match[i]       = valid[i] & waiting[i] & queue_head[i] & (atomic_queue[i] == release_queue);
      early_release_match[i] = valid[i] & waiting[i] & queue_head[i] & (atomic_queue[i] == early_complete.queue);
    end
  end

  assign node_found   = |node_match;
  assign member_found = |(member_match_q & valid & listed & ~member_exclude_mask);

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      member_match_q[i] <= valid[i] & listed[i] & (node[i] == member_key);
    end
  end

  // tag search: one cycle from a registered key to registered results
  logic               search_valid_q;
  logic               search_owner_q;
  logic               search_engine_q;
  logic               search_valid_qq;
  logic               search_owner_qq;
  logic               search_engine_qq;
  logic               search_turn_q;
  logic [TAG_W-1:0]   search_key_q;
  logic [N-1:0]       tag_match;

  assign search_a_grant = ~search_engine_valid & search_a_valid & (~search_b_valid | ~search_turn_q);
  assign search_b_grant = ~search_engine_valid & search_b_valid & ~search_a_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid_q   <= 1'b0;
      search_owner_q   <= 1'b0;
      search_engine_q  <= 1'b0;
      search_valid_qq  <= 1'b0;
      search_owner_qq  <= 1'b0;
      search_engine_qq <= 1'b0;
      search_turn_q    <= 1'b0;
    end else begin
      search_valid_q   <= search_a_grant | search_b_grant | search_engine_valid;
      search_owner_q   <= search_b_grant;
      search_engine_q  <= search_engine_valid;
      search_valid_qq  <= search_valid_q;
      search_owner_qq  <= search_owner_q;
      search_engine_qq <= search_engine_q;
      search_turn_q    <= ~search_turn_q;
    end
  end

  always_ff @(posedge clk) begin
    if (search_engine_valid) begin
      search_key_q <= search_engine_tag;
    end else if (search_a_grant || search_b_grant) begin
      search_key_q <= search_a_grant ? search_a_tag : search_b_tag;
    end
  end

  logic search_hold_q;
  logic search_undelivered_q;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      tag_match[i] = valid[i] & (tag[i] == search_key_q);
    end
  end

  always_ff @(posedge clk) begin
    search_hold_q        <= |(tag_match & hold);
    search_undelivered_q <= |(tag_match & atomic_arrival & ~delivered);
  end

  assign search_done         = search_valid_qq;
  assign search_owner_b      = search_owner_qq;
  assign search_owner_engine = search_engine_qq;
  assign search_hold         = search_hold_q;
  assign search_undelivered  = search_undelivered_q;

  // ---------------------------------------------------------------------------
  // Word order per port
  // ---------------------------------------------------------------------------
  // The pending words of a port form a chain in the order they became
  // pending. Each names the word ahead of it, and only a word with none ahead
  // can be chosen, so a port's words leave in that order.
  logic [N-1:0]                         behind;
  logic [N-1:0][INFLIGHT_W-1:0]         ahead;
  logic [N-1:0]                         passed;
  logic [NUM_PORTS-1:0][INFLIGHT_W-1:0] port_last;
  logic [NUM_PORTS-1:0]                 port_pending_kept;
  logic                                 update_joins;
  logic                                 alloc_joins;
  logic [PORT_W-1:0]                    update_port;
  logic                                 update_behind;
  logic [INFLIGHT_W-1:0]                update_ahead;
  logic                                 alloc_behind;
  logic [INFLIGHT_W-1:0]                alloc_ahead;

  assign update_joins = update.valid & update.pending_set;
  assign alloc_joins  = alloc & alloc_entry.pending;
  assign update_port  = port[update.index];

  // chains that stay
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_pending_kept[p] = port_pending[p] & ~(deliver_take & deliver_index == port_last[p]);
    end
  end

  // An update and an allocation can join one port in one cycle, and the
  // allocation goes behind. The late take is applied after the lookups.
  assign update_ahead  = port_last[update_port];
  assign update_behind = port_pending[update_port] & ~(deliver_take & deliver_index == update_ahead);

  always_comb begin
    if (update_joins && update_port == alloc_entry.port) begin
      alloc_behind = 1'b1;
      alloc_ahead  = update.index;
    end else begin
      alloc_ahead  = port_last[alloc_entry.port];
      alloc_behind = port_pending[alloc_entry.port] & ~(deliver_take & deliver_index == alloc_ahead);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pending <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_pending[p] <= port_pending_kept[p]
                      | (update_joins & update_port == PORT_W'(p))
                      | (alloc_joins & alloc_entry.port == PORT_W'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (alloc_joins && alloc_entry.port == PORT_W'(p)) begin
        port_last[p] <= free_index;
      end else if (update_joins && update_port == PORT_W'(p)) begin
        port_last[p] <= update.index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Choices, registered and reloaded every cycle
  // ---------------------------------------------------------------------------
  logic [N-1:0]          free_candidate;
  logic [N-1:0]          deliver_candidate;
  logic [N-1:0]          test_candidate;
  logic [N-1:0]          switch_candidate;
  logic                  deliver_q_valid;
  logic                  test_q_valid;
  logic                  switch_q_valid;
  logic                  free_q_valid;
  logic [INFLIGHT_W-1:0] free_pick;
  logic [INFLIGHT_W-1:0] deliver_pick;
  logic [INFLIGHT_W-1:0] test_pick;
  logic [INFLIGHT_W-1:0] switch_pick;
  logic                  free_found;
  logic                  deliver_found;
  logic                  test_found;
  logic                  switch_found;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      free_candidate[i]    = (~valid[i] | (early_complete.valid & early_complete.index == INFLIGHT_W'(i)))
                           & ~(free_q_valid & free_index == INFLIGHT_W'(i));
      deliver_candidate[i] = pending[i] & ~behind[i] & ~passed[i] & ~port_busy[port[i]]
                           & ~(deliver_q_valid & deliver_index == INFLIGHT_W'(i));
      test_candidate[i]    = valid[i] & waiting[i] & queue_head[i] & retest[i] & ~granting[i]
                           & ~(test_q_valid & test_index == INFLIGHT_W'(i));
      switch_candidate[i]  = valid[i] & switch_request[i] & (at_head[i] | ~listed[i]) & ~switching[i]
                           & ~(switch_q_valid & switch_index == INFLIGHT_W'(i));
    end
  end

  always_comb begin
    free_found    = 1'b0;
    deliver_found = 1'b0;
    test_found    = 1'b0;
    switch_found  = 1'b0;
    free_pick     = '0;
    deliver_pick  = '0;
    test_pick     = '0;
    switch_pick   = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (free_candidate[i]) begin
        free_found = 1'b1;
        free_pick  = INFLIGHT_W'(i);
      end
      if (deliver_candidate[i]) begin
        deliver_found = 1'b1;
        deliver_pick  = INFLIGHT_W'(i);
      end
      if (test_candidate[i]) begin
        test_found = 1'b1;
        test_pick  = INFLIGHT_W'(i);
      end
      if (switch_candidate[i]) begin
        switch_found = 1'b1;
        switch_pick  = INFLIGHT_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q_valid    <= 1'b0;
      deliver_q_valid <= 1'b0;
      test_q_valid    <= 1'b0;
      switch_q_valid  <= 1'b0;
    end else begin
      free_q_valid    <= free_found;
      deliver_q_valid <= deliver_found;
      test_q_valid    <= test_found;
      switch_q_valid  <= switch_found;
    end
  end

  always_ff @(posedge clk) begin
    free_index    <= free_pick;
    deliver_index <= deliver_pick;
    test_index    <= test_pick;
    switch_index  <= switch_pick;
  end

  // Each choice leaves out the one before it, taken or not, so that no take
  // reaches the priority encoders. A choice is a cycle old, and only its own
  // take can change the entry that it names in that cycle. An entry freed by
  // an early COMPLETE can be chosen in the cycle of its release. A delivery
  // that was chosen and not taken is passed over until no other word is left
  // to choose, so that a word that the stage or its port refuses holds back
  // no other.
  assign free_valid    = free_q_valid;
  assign deliver_valid = deliver_q_valid;
  assign test_valid    = test_q_valid;
  assign switch_valid  = switch_q_valid;

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  always_comb begin
    issue_entry.port   = port[issue_index];
    issue_entry.slot   = slot[issue_index];
    issue_entry.node   = node[issue_index];
    issue_entry.list   = list[issue_index];
    issue_entry.atomic_queue = atomic_queue[issue_index];
    issue_entry.listed = listed[issue_index];
  end

  always_comb begin
    state_entry.valid          = valid[state_index];
    state_entry.port           = port[state_index];
    state_entry.listed         = listed[state_index];
    state_entry.at_head        = at_head[state_index];
    state_entry.delivered      = delivered[state_index];
    state_entry.pending        = pending[state_index];
    state_entry.first          = first[state_index];
    state_entry.switch_request = switch_request[state_index];
    state_entry.waiting        = waiting[state_index];
    state_entry.hold           = hold[state_index];
    state_entry.word_number    = word_number[state_index];
  end

  always_comb begin
    early_entry.valid          = valid[early_index];
    early_entry.port           = port[early_index];
    early_entry.listed         = listed[early_index];
    early_entry.at_head        = at_head[early_index];
    early_entry.delivered      = delivered[early_index];
    early_entry.pending        = pending[early_index];
    early_entry.first          = first[early_index];
    early_entry.switch_request = switch_request[early_index];
    early_entry.waiting        = waiting[early_index];
    early_entry.hold           = hold[early_index];
    early_entry.word_number    = word_number[early_index];
    early_static.port          = port[early_index];
    early_static.slot          = slot[early_index];
    early_static.node          = node[early_index];
    early_static.list          = list[early_index];
    early_static.atomic_queue  = atomic_queue[early_index];
    early_static.listed        = listed[early_index];
  end

  assign deliver_slot   = slot[deliver_index];
  assign deliver_tag    = tag[deliver_index];
  assign deliver_first  = first[deliver_index];
  assign deliver_atomic = atomic_arrival[deliver_index];
  assign deliver_port   = port[deliver_index];
  assign test_tag       = tag[test_index];

  // ---------------------------------------------------------------------------
  // Count of entries in use
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= '0;
    end else begin
      used_count <= used_count + (INFLIGHT_W + 1)'(alloc)
                  - (INFLIGHT_W + 1)'(update.valid & update.release_entry)
                  - (INFLIGHT_W + 1)'(early_complete.valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry update
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic allocated;
    logic updated;
    logic released;
    logic delivered_now;
    logic tested_now;

    assign allocated     = alloc & free_index == INFLIGHT_W'(i);
    assign updated       = update.valid & update.index == INFLIGHT_W'(i);
    assign released      = (updated & update.release_entry)
                         | (early_complete.valid & early_complete.index == INFLIGHT_W'(i));
    assign delivered_now = deliver_take & deliver_index == INFLIGHT_W'(i);
    assign tested_now    = test_take & test_index == INFLIGHT_W'(i);

    always_ff @(posedge clk) begin
      if (!rst_n || released) begin
        valid[i]          <= 1'b0;
        listed[i]         <= 1'b0;
        at_head[i]        <= 1'b0;
        delivered[i]      <= 1'b0;
        pending[i]        <= 1'b0;
        first[i]          <= 1'b0;
        switch_request[i] <= 1'b0;
        switching[i]      <= 1'b0;
        waiting[i]        <= 1'b0;
        queue_head[i]     <= 1'b0;
        hold[i]           <= 1'b0;
        retest[i]         <= 1'b0;
        granting[i]       <= 1'b0;
        atomic_arrival[i] <= 1'b0;
      end else if (allocated) begin
        valid[i]          <= 1'b1;
        listed[i]         <= alloc_entry.listed;
        at_head[i]        <= 1'b0;
        delivered[i]      <= alloc_entry.delivered;
        pending[i]        <= alloc_entry.pending;
        first[i]          <= 1'b1;
        switch_request[i] <= alloc_entry.switch_request;
        switching[i]      <= 1'b0;
        waiting[i]        <= 1'b0;
        queue_head[i]     <= 1'b0;
        hold[i]           <= 1'b0;
        retest[i]         <= 1'b0;
        granting[i]       <= 1'b0;
        atomic_arrival[i] <= alloc_entry.atomic_arrival;
      end else begin
        listed[i]         <= (listed[i] & ~(updated & update.listed_clear)) | (updated & update.listed_set);
        at_head[i]        <= (at_head[i] & ~(updated & update.at_head_clear))
                           | (updated & update.at_head_set) | (node_mark & node_match[i]);
        delivered[i]      <= delivered[i] | (delivered_now & first[i]);
        pending[i]        <= (pending[i] & ~delivered_now) | (updated & update.pending_set);
        if (updated && update.pending_set) begin
          first[i] <= update.pending_first;
        end
        switch_request[i] <= (switch_request[i] & ~(updated & update.switch_clear))
                           | (updated & update.switch_set);
        switching[i]      <= (switching[i] & ~updated) | (switch_take & switch_index == INFLIGHT_W'(i));
        waiting[i]        <= (waiting[i] & ~(updated & update.waiting_clear)) | (updated & update.waiting_set);
        queue_head[i]     <= (queue_head[i] & ~(updated & update.queue_head_clear))
                           | (updated & update.queue_head_set)
                           | (next_waiter_valid & next_waiter_index == INFLIGHT_W'(i));
        hold[i]           <= (hold[i] & ~(updated & update.hold_clear)) | (updated & update.hold_set);
        retest[i]         <= (retest[i] & ~tested_now)
                           | (updated & update.queue_head_set)
                           | (next_waiter_valid & next_waiter_index == INFLIGHT_W'(i))
                           | (release_valid & release_match[i])
                           | (early_complete.valid & early_complete.release_tag & early_release_match[i]);
        granting[i]       <= (granting[i] & ~(updated & update.queue_head_clear)
                                          & ~(test_blocked & test_blocked_index == INFLIGHT_W'(i)))
                           | tested_now;
      end
    end

    // place in the port's chain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind[i] <= 1'b0;
      end else if (allocated && alloc_joins) begin
        behind[i] <= alloc_behind;
      end else if (updated && update.pending_set) begin
        behind[i] <= update_behind;
      end else if (deliver_take && deliver_index == ahead[i]) begin
        behind[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocated && alloc_joins) begin
        ahead[i] <= alloc_ahead;
      end else if (updated && update.pending_set) begin
        ahead[i] <= update_ahead;
      end
    end

    // chosen and not taken
    always_ff @(posedge clk) begin
      if (!rst_n || !deliver_found) begin
        passed[i] <= 1'b0;
      end else if (deliver_q_valid && deliver_index == INFLIGHT_W'(i) && !deliver_take) begin
        passed[i] <= 1'b1;
      end
    end

    // number of the entry's latest word among its port's words
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_number[i] <= '0;
      end else if (allocated) begin
        word_number[i] <= alloc_entry.word_number;
      end else if (delivered_now) begin
        word_number[i] <= deliver_number;
      end
    end

    // Fields are cleared by reset, so that a command naming an entry that was
    // never used reads known values.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port[i]         <= '0;
        slot[i]         <= '0;
        node[i]         <= '0;
        list[i]         <= '0;
        tag[i]          <= '0;
        atomic_queue[i] <= '0;
      end else if (allocated) begin
        port[i]  <= alloc_entry.port;
        slot[i]  <= alloc_entry.slot;
        node[i]  <= alloc_entry.node;
        list[i]  <= alloc_entry.list;
        tag[i]   <= alloc_entry.tag;
        atomic_queue[i] <= alloc_entry.atomic_queue;
      end else if (updated && update.tag_write) begin
        tag[i]   <= update.tag;
        atomic_queue[i] <= atomic_hash(update.tag);
      end
    end
  end

endmodule
