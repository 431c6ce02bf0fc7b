// =============================================================================
// sch_group_queues.sv : dispatch queues of the sixteen groups
// =============================================================================

module sch_group_queues
  import sch_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // enqueue of a unicast descriptor
  input  logic                                 enqueue_valid,
  input  logic [SLOT_W-1:0]                    enqueue_slot,
  input  descriptor_t                          enqueue_descriptor,
  output logic                                 enqueue_ready,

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

  // refill reads
  output logic                                 descriptor_read,
  output logic [SLOT_W-1:0]                    descriptor_read_slot,
  input  logic                                 descriptor_grant,
  input  descriptor_t                          descriptor_data,
  output logic                                 link_read,
  output logic [SLOT_W-1:0]                    link_read_slot,
  input  logic                                 link_grant,
  input  logic [SLOT_W-1:0]                    link_next,

  // queue append writes
  output logic                                 append_write,
  output logic [SLOT_W-1:0]                    append_slot,
  output link_word_t                           append_data,
  input  logic                                 append_accept
);

  // ---------------------------------------------------------------------------
  // Group state
  // ---------------------------------------------------------------------------
  // Each group keeps its first two entries in flip-flops with their
  // descriptors, so that a dispatch needs no read. Older entries wait in the
  // link memory in two lists that take entries in turn, so that two read-backs
  // of one group can be under way at once.
  logic [NUM_GROUPS-1:0][1:0]              front_full;
  logic [NUM_GROUPS-1:0]                   front_first;
  logic [NUM_GROUPS-1:0][1:0][SLOT_W-1:0]  front_slot_store;
  descriptor_t [NUM_GROUPS-1:0][1:0]       front_descriptor_store;
  logic [NUM_GROUPS-1:0][1:0][SLOT_W-1:0]  memory_head;
  logic [NUM_GROUPS-1:0][1:0][SLOT_W-1:0]  memory_tail;
  logic [NUM_GROUPS-1:0][1:0][SLOT_W-1:0]  memory_count;
  logic [NUM_GROUPS-1:0]                   memory_empty;
  logic [NUM_GROUPS-1:0]                   write_list;
  logic [NUM_GROUPS-1:0]                   read_list;
  logic [NUM_GROUPS-1:0][1:0]              refill_busy;
  logic [NUM_GROUPS-1:0][1:0]              count_zero;
  logic [NUM_GROUPS-1:0][1:0]              count_one;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_front
    assign front_valid[g]      = front_full[g][front_first[g]];
    assign front_slot[g]       = front_slot_store[g][front_first[g]];
    assign front_descriptor[g] = front_descriptor_store[g][front_first[g]];
    assign front_next_valid[g]  = front_full[g][~front_first[g]];
    assign front_next_atomic[g] = front_descriptor_store[g][~front_first[g]].tag_type == TAG_ATOMIC;
    assign memory_empty[g]     = count_zero[g][0] & count_zero[g][1];
  end

  // ---------------------------------------------------------------------------
  // Enqueue
  // ---------------------------------------------------------------------------
  logic [GROUP_W-1:0] enqueue_group;
  logic               enqueue_list;
  logic               enqueue_direct;
  logic               enqueue_memory;
  logic               enqueue_link;

  assign enqueue_group  = enqueue_descriptor.group;
  assign enqueue_list   = write_list[enqueue_group];
  assign enqueue_direct = memory_empty[enqueue_group] & refill_busy[enqueue_group] == 2'b00
                        & ~&front_full[enqueue_group];
  assign enqueue_link   = ~enqueue_direct & ~count_zero[enqueue_group][enqueue_list];
  assign enqueue_ready  = ~enqueue_link | append_accept;
  assign enqueue_memory = enqueue_valid & ~enqueue_direct & enqueue_ready;

  assign append_write = enqueue_valid & enqueue_link;
  assign append_slot  = memory_tail[enqueue_group][enqueue_list];

  always_comb begin
    append_data            = '0;
    append_data.queue_link = enqueue_slot;
  end

  // ---------------------------------------------------------------------------
  // Refill choice, one cycle ahead of its reads
  // ---------------------------------------------------------------------------
  logic [NUM_GROUPS-1:0] refill_candidate;
  logic                  refill_found;
  logic [GROUP_W-1:0]    refill_pick;
  logic                  pick_valid;
  logic [GROUP_W-1:0]    pick_group;
  logic                  pick_list;
  logic [SLOT_W-1:0]     pick_slot;
  logic                  refill_needs_link;
  logic                  refill_issue;

  always_comb begin
    refill_found = 1'b0;
    refill_pick  = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      refill_candidate[g] = ~count_zero[g][read_list[g]] & ~refill_busy[g][read_list[g]]
                          & (2'(front_full[g][0]) + 2'(front_full[g][1])
                             + 2'(refill_busy[g][0]) + 2'(refill_busy[g][1])) < 2'd2
                          & ~(refill_issue & pick_group == GROUP_W'(g));
      if (refill_candidate[g]) begin
        refill_found = 1'b1;
        refill_pick  = GROUP_W'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= refill_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_group <= refill_pick;
    pick_list  <= read_list[refill_pick];
    pick_slot  <= memory_head[refill_pick][read_list[refill_pick]];
  end

  assign refill_needs_link    = ~count_zero[pick_group][pick_list] & ~count_one[pick_group][pick_list];
  assign descriptor_read      = pick_valid;
  assign descriptor_read_slot = pick_slot;
  assign link_read            = pick_valid & refill_needs_link & descriptor_grant;
  assign link_read_slot       = pick_slot;
  assign refill_issue         = pick_valid & descriptor_grant & (~refill_needs_link | link_grant);

  // A refused link read leaves a descriptor read behind, which is harmless.
  logic [2:0]               return_stage;
  logic [2:0][GROUP_W-1:0]  return_group;
  logic [2:0]               return_list;
  logic [2:0]               return_link;
  logic [2:0][SLOT_W-1:0]   return_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_stage <= '0;
    end else begin
      return_stage <= {return_stage[1:0], refill_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_group <= {return_group[1:0], pick_group};
    return_list  <= {return_list[1:0], pick_list};
    return_link  <= {return_link[1:0], refill_needs_link};
    return_slot  <= {return_slot[1:0], pick_slot};
  end

  // Two entries can arrive in one cycle, one read back and one enqueued, so
  // the flag covers both.
  assign front_arriving_atomic = (return_stage[2] & descriptor_data.tag_type == TAG_ATOMIC)
                               | (enqueue_valid & enqueue_descriptor.tag_type == TAG_ATOMIC);

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic push_direct;
    logic push_return;
    logic pop;
    logic issue;
    logic append;
    logic push;
    logic push_place;

    assign push_direct = enqueue_valid & enqueue_direct & enqueue_group == GROUP_W'(g);
    assign push_return = return_stage[2] & return_group[2] == GROUP_W'(g);
    assign pop         = front_pop & front_pop_group == GROUP_W'(g);
    assign issue       = refill_issue & pick_group == GROUP_W'(g);
    assign append      = enqueue_memory & enqueue_group == GROUP_W'(g);
    assign push        = push_direct | push_return;
    assign front_arriving[g] = push;
    assign push_place  = front_full[g][front_first[g]] ? ~front_first[g] : front_first[g];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front_full[g]  <= '0;
        front_first[g] <= 1'b0;
        write_list[g]  <= 1'b0;
        read_list[g]   <= 1'b0;
      end else begin
        if (pop) begin
          front_full[g][front_first[g]] <= 1'b0;
          front_first[g]                <= ~front_first[g];
        end
        if (push) begin
          front_full[g][push_place] <= 1'b1;
        end
        write_list[g] <= write_list[g] ^ append;
        read_list[g]  <= read_list[g] ^ issue;
      end
    end

    for (genvar l = 0; l < 2; l++) begin : g_list
      logic append_here;
      logic issue_here;
      logic return_here;

      assign append_here = append & write_list[g] == 1'(l);
      assign issue_here  = issue & pick_list == 1'(l);
      assign return_here = push_return & return_list[2] == 1'(l);

      // The count's small values are kept as flags, chosen by the late
      // append and read-back from values found a cycle earlier.
      logic              count_two;
      logic [SLOT_W-1:0] count_up;
      logic [SLOT_W-1:0] count_down;

      assign count_two  = memory_count[g][l] == 12'd2;
      assign count_up   = memory_count[g][l] + 12'd1;
      assign count_down = memory_count[g][l] - 12'd1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          memory_count[g][l] <= '0;
          count_zero[g][l]   <= 1'b1;
          count_one[g][l]    <= 1'b0;
          refill_busy[g][l]  <= 1'b0;
        end else begin
          refill_busy[g][l]  <= (refill_busy[g][l] & ~return_here) | issue_here;
          case ({append_here, issue_here})
            2'b10: begin
              memory_count[g][l] <= count_up;
              count_zero[g][l]   <= 1'b0;
              count_one[g][l]    <= count_zero[g][l];
            end
            2'b01: begin
              memory_count[g][l] <= count_down;
              count_zero[g][l]   <= count_one[g][l];
              count_one[g][l]    <= count_two;
            end
            default: begin
            end
          endcase
        end
      end

      // A list that is read back to its last entry while a new one joins
      // takes the new one as its head.
      always_ff @(posedge clk) begin
        if (append_here && (count_zero[g][l] || (issue_here && count_one[g][l]))) begin
          memory_head[g][l] <= enqueue_slot;
        end else if (return_here && return_link[2]) begin
          memory_head[g][l] <= link_next;
        end
        if (append_here) begin
          memory_tail[g][l] <= enqueue_slot;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        front_slot_store[g][push_place]       <= push_direct ? enqueue_slot : return_slot[2];
        front_descriptor_store[g][push_place] <= push_direct ? enqueue_descriptor : descriptor_data;
      end
    end
  end

endmodule
