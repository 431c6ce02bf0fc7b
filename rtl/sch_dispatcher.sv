// =============================================================================
// sch_dispatcher.sv : port choice, outstanding limits and work delivery
// =============================================================================

module sch_dispatcher
  import sch_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // configuration
  input  logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] port_group_mask,
  input  logic [NUM_PORTS-1:0][LIMIT_W-1:0]    port_limit,

  // queue fronts
  input  logic [NUM_GROUPS-1:0]                front_valid,
  input  logic [NUM_GROUPS-1:0][SLOT_W-1:0]    front_slot,
  input  descriptor_t [NUM_GROUPS-1:0]         front_descriptor,
  input  logic [NUM_GROUPS-1:0]                front_next_valid,
  input  logic [NUM_GROUPS-1:0]                front_next_atomic,
  input  logic [NUM_GROUPS-1:0]                front_arriving,
  input  logic                                 front_arriving_atomic,
  output logic                                 front_pop,
  output logic [GROUP_W-1:0]                   front_pop_group,

  // dispatch to the engine
  output logic                                 dispatch_valid,
  output logic [PORT_W-1:0]                    dispatch_port,
  output logic [SLOT_W-1:0]                    dispatch_slot,
  output descriptor_t                          dispatch_descriptor,
  output logic                                 dispatch_direct,
  output logic [5:0]                           dispatch_word_number,
  input  logic [INFLIGHT_W-1:0]                dispatch_index,
  input  logic                                 dispatch_accept,
  input  logic [INFLIGHT_W:0]                  used_count,
  input  logic [INFLIGHT_W:0]                  reserve_count,

  // replica issued by the replicator
  input  logic                                 replica_valid,
  input  logic [PORT_W-1:0]                    replica_port,
  input  descriptor_t                          replica_descriptor,
  output logic                                 replica_direct,
  output logic [5:0]                           replica_word_number,

  // port room
  output logic [NUM_PORTS-1:0]                 port_room,
  input  logic [NUM_PORTS-1:0]                 reserve_ports,
  input  logic                                 complete_valid,
  input  logic [PORT_W-1:0]                    complete_port,
  input  logic                                 early_complete_valid,
  input  logic [PORT_W-1:0]                    early_complete_port,

  // undelivered atomic search
  output logic                                 search_valid,
  output logic [TAG_W-1:0]                     search_tag,
  input  logic                                 search_grant,
  input  logic                                 search_done,
  input  logic                                 search_owner_b,
  input  logic                                 search_owner_engine,
  input  logic                                 search_undelivered,

  // delivery choice
  output logic [NUM_PORTS-1:0]                 port_busy,
  input  logic [NUM_PORTS-1:0]                 port_pending,
  input  logic                                 deliver_valid,
  input  logic [INFLIGHT_W-1:0]                deliver_index,
  input  logic [SLOT_W-1:0]                    deliver_slot,
  input  logic [TAG_W-1:0]                     deliver_tag,
  input  logic                                 deliver_first,
  input  logic                                 deliver_atomic,
  input  logic [PORT_W-1:0]                    deliver_port,
  output logic                                 deliver_take,
  output logic [5:0]                           deliver_number,

  // descriptor reads
  output logic                                 descriptor_read,
  output logic [SLOT_W-1:0]                    descriptor_read_slot,
  input  logic                                 descriptor_grant,
  input  descriptor_t                          descriptor_data,

  // work outputs
  output logic [NUM_PORTS-1:0]                 work_valid,
  output work_word_t [NUM_PORTS-1:0]           work_word,
  input  logic [NUM_PORTS-1:0]                 work_ready,
  output logic                                 dequeue
);

  // ---------------------------------------------------------------------------
  // Outstanding count per port
  // ---------------------------------------------------------------------------
  logic [NUM_PORTS-1:0][LIMIT_W:0] outstanding;
  logic [NUM_PORTS-1:0]            outstanding_rose;
  logic [NUM_PORTS-1:0]            dispatch_here;

  // A dispatch and a reservation never share a cycle, so a count rises by
  // one at most.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_count
    logic [LIMIT_W:0] next;

    assign dispatch_here[p] = dispatch_accept & dispatch_port == PORT_W'(p);
    assign next = outstanding[p] + (LIMIT_W + 1)'(dispatch_here[p]) + (LIMIT_W + 1)'(reserve_ports[p])
                - (LIMIT_W + 1)'(complete_valid & complete_port == PORT_W'(p))
                - (LIMIT_W + 1)'(early_complete_valid & early_complete_port == PORT_W'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[p]      <= '0;
        outstanding_rose[p] <= 1'b0;
        port_room[p]        <= 1'b0;
      end else begin
        outstanding[p]      <= next;
        outstanding_rose[p] <= dispatch_here[p] | reserve_ports[p];
        port_room[p]        <= next < {1'b0, port_limit[p]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Atomic fronts: one search at a time, and one cleared front at a time
  // ---------------------------------------------------------------------------
  logic [GROUP_W-1:0]    group_pick;
  logic                  held;
  logic                  load;
  logic [NUM_GROUPS-1:0] atomic_front;
  logic [NUM_GROUPS-1:0] atomic_clear;
  logic [NUM_GROUPS-1:0] atomic_blocked;
  logic                  checking;
  logic [GROUP_W-1:0]    check_group;
  logic                  check_found;
  logic [GROUP_W-1:0]    check_pick;
  logic                  check_result;
  logic                  atomic_delivered;
  logic [NUM_GROUPS-1:0] group_room;
  logic [NUM_GROUPS-1:0] group_port_found_q;

  // Only fronts whose groups had a port with room are checked.
  always_comb begin
    check_found = 1'b0;
    check_pick  = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      atomic_front[g] = front_valid[g] & front_descriptor[g].tag_type == TAG_ATOMIC;
      if (atomic_front[g] && !atomic_blocked[g] && !atomic_clear[g] && group_port_found_q[g]) begin
        check_found = 1'b1;
        check_pick  = GROUP_W'(g);
      end
    end
  end

  // The check is asked from registers, a cycle after its front is chosen.
  logic               check_request;
  logic [GROUP_W-1:0] check_request_group;
  logic [TAG_W-1:0]   check_request_tag;
  logic               check_start;

  assign check_start  = check_found & ~check_request & ~checking & ~|atomic_clear
                      & ~(held & dispatch_descriptor.tag_type == TAG_ATOMIC);
  assign search_valid = check_request;
  assign search_tag   = check_request_tag;
  assign check_result = checking & search_done & search_owner_b & ~search_owner_engine;

  // A delivery of an ATOMIC arrival while a check is under way may have ended
  // the entry that the check finds, so such a result blocks nothing and the
  // front is checked again.
  logic check_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_request <= 1'b0;
      check_stale   <= 1'b0;
    end else begin
      check_request <= check_start | (check_request & ~search_grant);
      check_stale   <= (check_stale & ~check_result) | (atomic_delivered & (check_request | checking));
    end
  end

  always_ff @(posedge clk) begin
    if (check_start) begin
      check_request_group <= check_pick;
      check_request_tag   <= front_descriptor[check_pick].tag;
    end
  end

  // A cleared front whose group has no port with room gives its clearance
  // up to another front that waits for a check, and is checked again once
  // it has room. It is judged by the room that its group's readiness sees,
  // so that it cannot be taken after it gave up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking       <= 1'b0;
      atomic_clear   <= '0;
      atomic_blocked <= '0;
    end else begin
      checking <= (search_valid & search_grant) | (checking & ~check_result);
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (front_pop && group_pick == GROUP_W'(g)) begin
          atomic_clear[g] <= 1'b0;
        end else if (atomic_clear[g] && !group_room[g] && check_found) begin
          atomic_clear[g] <= 1'b0;
        end else if (check_result && check_group == GROUP_W'(g) && !search_undelivered) begin
          atomic_clear[g] <= 1'b1;
        end
        if (atomic_delivered) begin
          atomic_blocked[g] <= 1'b0;
        end else if (check_result && check_group == GROUP_W'(g) && search_undelivered && !check_stale) begin
          atomic_blocked[g] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid && search_grant) begin
      check_group <= check_request_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch choice, round robin over groups and over ports
  // ---------------------------------------------------------------------------
  logic [NUM_GROUPS-1:0]                 group_ready;
  logic [NUM_GROUPS-1:0][NUM_PORTS-1:0]  group_ports;
  logic [GROUP_W-1:0]                    group_pointer;
  logic [PORT_W-1:0]                     port_pointer;
  logic                                  group_found;
  logic                                  port_found;
  logic [PORT_W-1:0]                     port_pick;
  logic                                  entry_room;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        group_ports[g][p] = port_group_mask[p][g] & port_room[p];
      end
      group_room[g]  = |group_ports[g];
      group_ready[g] = front_valid[g] & (~atomic_front[g] | atomic_clear[g]) & group_room[g];
    end
  end

  // Readiness and port choices are registered. Each group is judged by the
  // entry that will be its front next cycle: the one behind the front for the
  // group just taken, an arriving one for an empty front.
  logic [NUM_GROUPS-1:0] group_ready_q;
  logic [NUM_GROUPS-1:0] group_ready_next;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_ready_next[g] = group_ready[g];
      if (load && group_pick == GROUP_W'(g)) begin
        group_ready_next[g] = |group_ports[g] & (front_next_valid[g] ? ~front_next_atomic[g]
                                                 : front_arriving[g] & ~front_arriving_atomic);
      end else if (!front_valid[g]) begin
        group_ready_next[g] = |group_ports[g] & front_arriving[g] & ~front_arriving_atomic;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_ready_q <= '0;
    end else begin
      group_ready_q <= group_ready_next;
    end
  end

  always_comb begin
    group_found = 1'b0;
    group_pick  = '0;
    for (int offset = NUM_GROUPS - 1; offset >= 0; offset--) begin
      if (group_ready_q[GROUP_W'(group_pointer + GROUP_W'(offset))]) begin
        group_found = 1'b1;
        group_pick  = GROUP_W'(group_pointer + GROUP_W'(offset));
      end
    end
  end

  // Each group's port is chosen beside the group choice, not after it.
  logic [NUM_GROUPS-1:0][PORT_W-1:0] group_port;
  logic [NUM_GROUPS-1:0][PORT_W-1:0] group_port_q;

  always_ff @(posedge clk) begin
    group_port_q <= group_port;
    group_port_found_q <= group_room;
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_port[g] = '0;
      for (int offset = NUM_PORTS - 1; offset >= 0; offset--) begin
        if (group_ports[g][PORT_W'(port_pointer + PORT_W'(offset))]) begin
          group_port[g] = PORT_W'(port_pointer + PORT_W'(offset));
        end
      end
    end
  end

  assign port_found = group_found;
  assign port_pick  = group_port_q[group_pick];

  // A held entry whose port has no room takes its group's current port
  // choice, since the port may stay closed by a limit of 0 for good.
  logic              repick;
  logic              old_room;
  logic [PORT_W-1:0] chosen_port;

  assign entry_room     = used_count + reserve_count < (INFLIGHT_W + 1)'(N_INFLIGHT);
  assign dispatch_valid = held & entry_room & (port_room[dispatch_port] | old_room);
  assign repick         = held & ~port_room[dispatch_port] & group_port_found_q[dispatch_descriptor.group];
  assign chosen_port    = load ? port_pick : group_port_q[dispatch_descriptor.group];

  // Room by the old limit. A port is chosen by its room of the cycle before,
  // when its count was at most the count now less a rise in that cycle. A
  // held entry whose group has no port with room goes to its port once the
  // count is back there, since the limit it was chosen by allowed that. A
  // limit written lower meanwhile then cannot hold it, and every group
  // behind it, for good. The count is judged a cycle late, which is safe
  // while the port has no room, as it can then only fall.
  logic [LIMIT_W:0] chosen_count;
  logic             chosen_rose;
  logic [LIMIT_W:0] pick_count;
  logic             pick_rose;
  logic [LIMIT_W:0] repick_count;
  logic             repick_rose;

  assign pick_count   = outstanding[port_pick];
  assign pick_rose    = outstanding_rose[port_pick];
  assign repick_count = outstanding[group_port_q[dispatch_descriptor.group]];
  assign repick_rose  = outstanding_rose[group_port_q[dispatch_descriptor.group]];

  always_ff @(posedge clk) begin
    if (load || repick) begin
      chosen_count <= load ? pick_count : repick_count;
      chosen_rose  <= load ? pick_rose : repick_rose;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_room <= 1'b0;
    end else begin
      old_room <= held & ~load & ~repick & ~port_room[dispatch_port] & ~group_room[dispatch_descriptor.group]
                & ({1'b0, outstanding[dispatch_port]} + (LIMIT_W + 2)'(chosen_rose) <= {1'b0, chosen_count});
    end
  end

  // The chosen front entry leaves its queue as it is taken here, which frees
  // its place for the next read-back.

  assign load      = (~held | dispatch_accept) & group_found & port_found;
  assign front_pop       = load;
  assign front_pop_group = group_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held          <= 1'b0;
      group_pointer <= '0;
      port_pointer  <= '0;
    end else begin
      held <= load | (held & ~dispatch_accept);
      if (load) begin
        group_pointer <= group_pick + GROUP_W'(1);
        port_pointer  <= port_pick + PORT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load || repick) begin
      dispatch_port <= chosen_port;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dispatch_slot       <= front_slot[group_pick];
      dispatch_descriptor <= front_descriptor[group_pick];
    end
  end

  // ---------------------------------------------------------------------------
  // Delivery: grants at once, first deliveries after a descriptor read
  // ---------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]  holding;
  logic [NUM_PORTS-1:0]  in_flight;
  logic                  stage_valid;
  logic                  stage_first;
  logic [INFLIGHT_W-1:0] stage_index;
  logic [SLOT_W-1:0]     stage_slot;
  logic [PORT_W-1:0]     stage_port;
  logic                  stage_leaves;
  logic [2:0]            read_stage;
  logic [2:0][INFLIGHT_W-1:0] read_index;
  logic [2:0][PORT_W-1:0]     read_port;

  assign port_busy            = holding | in_flight;
  // A grant goes from the choice straight to its port's output register. A
  // first delivery waits in the stage for its descriptor read.
  assign stage_leaves         = stage_valid & descriptor_grant;
  assign deliver_take         = deliver_valid & ~port_busy[deliver_port]
                              & (~deliver_first | ~stage_valid | stage_leaves);
  assign descriptor_read      = stage_valid;
  assign descriptor_read_slot = stage_slot;
  assign atomic_delivered     = deliver_take & deliver_first & deliver_atomic;

  // A picked first delivery and a direct one can fall in one cycle, and the
  // registers take one dequeue a cycle, so the second is carried. Each
  // carried dequeue belongs to an entry taken one allocation a cycle, so the
  // count stays within the in-flight entries.
  logic [INFLIGHT_W:0] dequeue_carry_count;
  logic                dequeue_carry;
  logic [1:0]          dequeue_events;
  logic                direct_now;
  logic                replica_now;

  assign dequeue_carry  = dequeue_carry_count != '0;
  assign dequeue_events = 2'(deliver_take & deliver_first) + 2'(direct_now | replica_now) + 2'(dequeue_carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_carry_count <= '0;
    end else begin
      dequeue_carry_count <= dequeue_carry_count + (INFLIGHT_W + 1)'(dequeue_events)
                           - (INFLIGHT_W + 1)'(dequeue_events != 2'd0) - (INFLIGHT_W + 1)'(dequeue_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      read_stage  <= '0;
      dequeue     <= 1'b0;
    end else begin
      stage_valid <= (deliver_take & deliver_first) | (stage_valid & ~stage_leaves);
      read_stage  <= {read_stage[1:0], stage_valid & descriptor_grant};
      dequeue     <= (deliver_take & deliver_first) | direct_now | replica_now | dequeue_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver_take && deliver_first) begin
      stage_first <= 1'b1;
      stage_index <= deliver_index;
      stage_slot  <= deliver_slot;
      stage_port  <= deliver_port;
    end
    read_index <= {read_index[1:0], stage_index};
    read_port  <= {read_port[1:0], stage_port};
  end

  // A unicast entry goes from the choice register straight to a free port
  // output as it is dispatched, without waiting for the engine. It waits
  // instead while its port has a word pending in the table, since the pick
  // of that word is a cycle behind.
  assign dispatch_direct = dispatch_descriptor.tag_type != TAG_ATOMIC & ~port_busy[dispatch_port]
                         & ~port_pending[dispatch_port] & ~(deliver_take & deliver_port == dispatch_port);
  assign direct_now      = dispatch_accept & dispatch_direct;

  // A replica takes a free port output in the same way. Dispatch is held in
  // the cycle of a replica, so the two never meet on one output.
  assign replica_direct = ~port_busy[replica_port] & ~port_pending[replica_port]
                        & ~(deliver_take & deliver_port == replica_port);
  assign replica_now    = replica_valid & replica_direct;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_output
    logic grant_here;
    logic read_here;
    logic direct_here;
    logic replica_here;

    assign grant_here   = deliver_take & ~deliver_first & deliver_port == PORT_W'(p);
    assign read_here    = read_stage[2] & read_port[2] == PORT_W'(p);
    assign direct_here  = direct_now & dispatch_port == PORT_W'(p);
    assign replica_here = replica_now & replica_port == PORT_W'(p);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding[p]   <= 1'b0;
        in_flight[p] <= 1'b0;
      end else begin
        holding[p]   <= grant_here | read_here | direct_here | replica_here | (holding[p] & ~work_ready[p]);
        in_flight[p] <= (in_flight[p] & ~read_here) | (deliver_take & deliver_first & deliver_port == PORT_W'(p));
      end
    end

    always_ff @(posedge clk) begin
      if (grant_here) begin
        work_word[p].handle                <= HANDLE_W'(deliver_index);
        work_word[p].descriptor.tag        <= deliver_tag;
        work_word[p].descriptor.tag_type   <= TAG_GRANT;
        work_word[p].descriptor.group      <= '0;
        work_word[p].descriptor.buffer     <= '0;
      end else if (read_here) begin
        work_word[p].handle     <= HANDLE_W'(read_index[2]);
        work_word[p].descriptor <= descriptor_data;
      end else if (direct_here) begin
        work_word[p].handle     <= HANDLE_W'(dispatch_index);
        work_word[p].descriptor <= dispatch_descriptor;
      end else if (replica_here) begin
        work_word[p].handle     <= HANDLE_W'(dispatch_index);
        work_word[p].descriptor <= replica_descriptor;
      end
    end
  end

  assign work_valid = holding;

  // words taken for each port, in the order they reach its pins
  logic [NUM_PORTS-1:0][5:0] word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if ((deliver_take && deliver_port == PORT_W'(p)) || (direct_now && dispatch_port == PORT_W'(p))
            || (replica_now && replica_port == PORT_W'(p))) begin
          word_count[p] <= word_count[p] + 6'd1;
        end
      end
    end
  end

  assign deliver_number       = word_count[deliver_port];
  assign dispatch_word_number = word_count[dispatch_port];
  assign replica_word_number  = word_count[replica_port];


endmodule
