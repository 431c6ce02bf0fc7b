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
  // link memory and are read back one at a time.
  logic [NUM_GROUPS-1:0][1:0]              front_full;
  logic [NUM_GROUPS-1:0]                   front_first;
  logic [NUM_GROUPS-1:0][1:0][SLOT_W-1:0]  front_slot_store;
  descriptor_t [NUM_GROUPS-1:0][1:0]       front_descriptor_store;
  logic [NUM_GROUPS-1:0][SLOT_W-1:0]       memory_head;
  logic [NUM_GROUPS-1:0][SLOT_W-1:0]       memory_tail;
  logic [NUM_GROUPS-1:0][SLOT_W-1:0]       memory_count;
  logic [NUM_GROUPS-1:0]                   refill_busy;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_front
    assign front_valid[g]      = front_full[g][front_first[g]];
    assign front_slot[g]       = front_slot_store[g][front_first[g]];
    assign front_descriptor[g] = front_descriptor_store[g][front_first[g]];
  end

  // ---------------------------------------------------------------------------
  // Enqueue
  // ---------------------------------------------------------------------------
  logic [GROUP_W-1:0] enqueue_group;
  logic               enqueue_direct;
  logic               enqueue_memory;
  logic               enqueue_link;
  logic [1:0]         enqueue_group_full;

  assign enqueue_group      = enqueue_descriptor.group;
  assign enqueue_group_full = front_full[enqueue_group];
  assign enqueue_direct     = memory_count[enqueue_group] == '0 & ~refill_busy[enqueue_group]
                            & ~&enqueue_group_full;
  assign enqueue_link       = ~enqueue_direct & memory_count[enqueue_group] != '0;
  assign enqueue_ready      = ~enqueue_link | append_accept;
  assign enqueue_memory     = enqueue_valid & ~enqueue_direct & enqueue_ready;

  assign append_write = enqueue_valid & enqueue_link;
  assign append_slot  = memory_tail[enqueue_group];

  always_comb begin
    append_data            = '0;
    append_data.queue_link = enqueue_slot;
  end

  // ---------------------------------------------------------------------------
  // Refill choice
  // ---------------------------------------------------------------------------
  logic [NUM_GROUPS-1:0] refill_candidate;
  logic                  refill_found;
  logic [GROUP_W-1:0]    refill_group;
  logic                  refill_needs_link;
  logic                  refill_issue;

  always_comb begin
    refill_found = 1'b0;
    refill_group = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      refill_candidate[g] = memory_count[g] != '0 & ~refill_busy[g] & ~&front_full[g];
      if (refill_candidate[g]) begin
        refill_found = 1'b1;
        refill_group = GROUP_W'(g);
      end
    end
  end

  assign refill_needs_link    = memory_count[refill_group] >= 12'd2;
  assign descriptor_read      = refill_found;
  assign descriptor_read_slot = memory_head[refill_group];
  assign link_read            = refill_found & refill_needs_link & descriptor_grant;
  assign link_read_slot       = memory_head[refill_group];
  assign refill_issue         = refill_found & descriptor_grant & (~refill_needs_link | link_grant);

  // A refused link read leaves a descriptor read behind, which is harmless.
  logic [2:0]               return_stage;
  logic [2:0][GROUP_W-1:0]  return_group;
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
    return_group <= {return_group[1:0], refill_group};
    return_link  <= {return_link[1:0], refill_needs_link};
    return_slot  <= {return_slot[1:0], memory_head[refill_group]};
  end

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
    assign issue       = refill_issue & refill_group == GROUP_W'(g);
    assign append      = enqueue_memory & enqueue_group == GROUP_W'(g);
    assign push        = push_direct | push_return;
    assign push_place  = front_full[g][front_first[g]] ? ~front_first[g] : front_first[g];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front_full[g]   <= '0;
        front_first[g]  <= 1'b0;
        memory_count[g] <= '0;
        refill_busy[g]  <= 1'b0;
      end else begin
        if (pop) begin
          front_full[g][front_first[g]] <= 1'b0;
          front_first[g]                <= ~front_first[g];
        end
        if (push) begin
          front_full[g][push_place] <= 1'b1;
        end
        memory_count[g] <= memory_count[g] + 12'(append) - 12'(issue);
        refill_busy[g]  <= (refill_busy[g] & ~push_return) | issue;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        front_slot_store[g][push_place]       <= push_direct ? enqueue_slot : return_slot[2];
        front_descriptor_store[g][push_place] <= push_direct ? enqueue_descriptor : descriptor_data;
      end
      if (append && (memory_count[g] == '0 || (issue && memory_count[g] == 12'd1))) begin
        memory_head[g] <= enqueue_slot;
      end else if (push_return && return_link[2]) begin
        memory_head[g] <= link_next;
      end
      if (append) begin
        memory_tail[g] <= enqueue_slot;
      end
    end
  end

endmodule
