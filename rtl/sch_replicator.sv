// =============================================================================
// sch_replicator.sv : group table, reservation and multicast replicas
// =============================================================================

module sch_replicator
  import sch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // test
  input  bist_bus_t              bist_short,
  output logic                   table_fail,

  // group table access from the registers
  input  logic                   gt_req,
  input  logic                   gt_write,
  input  logic [7:0]             gt_addr,
  input  logic [63:0]            gt_wdata,
  output logic                   gt_ack,
  output logic [63:0]            gt_rdata,

  // multicast descriptor from ingress
  input  logic                   multicast_valid,
  input  descriptor_t            multicast_descriptor,
  input  logic [MCAST_W-1:0]     multicast_group,
  output logic                   multicast_take,
  output logic                   busy,

  // slots
  input  logic                   slot_valid,
  input  logic [SLOT_W-1:0]      slot,
  output logic                   slot_take,
  input  logic [SLOT_W:0]        free_slots,

  // reservation
  input  logic [NUM_PORTS-1:0]   port_room,
  output logic [NUM_PORTS-1:0]   reserve_ports,
  output logic [INFLIGHT_W:0]    reserve_count,
  output logic                   dispatch_hold,
  input  logic                   early_complete_valid,
  output logic                   unreserve_valid,
  output logic [PORT_W-1:0]      unreserve_port,

  // replicas
  input  logic                   free_valid,
  output logic                   alloc,
  output entry_init_t            alloc_entry,
  output logic [PORT_W-1:0]      replica_port,
  input  logic                   replica_direct,
  input  logic [5:0]             replica_word_number,
  output logic                   descriptor_write,
  output logic [SLOT_W-1:0]      descriptor_slot,
  output descriptor_t            descriptor_data,
  output logic                   enqueue,
  output logic                   next_busy,
  output logic                   empty_group_error,

  // node append
  output logic                   node_valid,
  output logic [SLOT_W-1:0]      node_slot,
  output logic [LIST_W-1:0]      node_list,
  input  logic                   node_accept
);

  typedef enum logic [3:0] {
    IDLE    = 4'd0,
    READ    = 4'd1,
    WAIT    = 4'd2,
    DATA    = 4'd3,
    CAPTURE = 4'd4,
    CHECK   = 4'd5,
    RESERVE = 4'd6,
    PARENT  = 4'd7,
    REPLICA = 4'd8,
    NODE    = 4'd9,
    RELEASE = 4'd10
  } state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE = 2'd0,
    ACCESS_WAIT = 2'd1,
    ACCESS_DATA = 2'd2,
    ACCESS_DONE = 2'd3
  } access_t;

  // ---------------------------------------------------------------------------
  // Group table macro
  // ---------------------------------------------------------------------------
  state_t             state;
  access_t            access;
  descriptor_t        descriptor_q;
  logic [MCAST_W-1:0] multicast_group_q;
  logic        access_start;
  logic        own_read;
  logic        rewrite;
  logic [63:0] macro_rdata;
  logic [63:0] table_word;

  assign access_start = access == ACCESS_IDLE & gt_req;
  assign own_read     = state == READ & ~access_start;
  assign rewrite      = access_start & gt_write & gt_addr == multicast_group_q;

  sch_sram_256x64 u_macro (
    .clk       (clk),
    .req       (access_start | own_read),
    .write     (access_start & gt_write),
    .addr      (access_start ? gt_addr : multicast_group_q),
    .wdata     (gt_wdata),
    .rdata     (macro_rdata),
    .bist      (bist_short),
    .bist_fail (table_fail)
  );

  always_ff @(posedge clk) begin
    table_word <= macro_rdata;
  end

  // register access: a write is answered once issued, a read with its word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= ACCESS_IDLE;
    end else begin
      case (access)
        ACCESS_IDLE: begin
          if (access_start) begin
            access <= gt_write ? ACCESS_DONE : ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: access <= ACCESS_DATA;
        ACCESS_DATA: access <= ACCESS_DONE;
        default:     access <= ACCESS_IDLE;
      endcase
    end
  end

  assign gt_ack   = access == ACCESS_DONE & gt_req;
  assign gt_rdata = table_word;

  // ---------------------------------------------------------------------------
  // Replication
  // ---------------------------------------------------------------------------
  logic [NUM_PORTS-1:0]   members;
  logic [NUM_PORTS-1:0]   remaining;
  logic [NUM_PORTS-1:0]   unreserved;
  logic [NUM_PORTS-1:0]   held;
  logic [NUM_PORTS-1:0]   returning;
  logic                   stale;
  logic                   reread;
  logic [63:0]            word_q;
  logic [4:0]             member_count;
  logic [SLOT_W-1:0]      parent;
  logic                   listed;
  logic                   atomic;
  logic [1:0]             pace;
  logic [PORT_W-1:0]      member;
  logic                   member_found;
  logic                   room;
  logic                   replica_go;
  logic                   last_replica;
  logic [SLOT_W+1:0]      slots_needed;

  assign listed = descriptor_q.tag_type != TAG_UNTAGGED;
  assign atomic = descriptor_q.tag_type == TAG_ATOMIC;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      members[p] = word_q[4*p+3];
    end
  end

  always_comb begin
    member_found = 1'b0;
    member       = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (remaining[p]) begin
        member_found = 1'b1;
        member       = PORT_W'(p);
      end
    end
  end

  assign slots_needed   = (SLOT_W + 2)'(member_count) + (SLOT_W + 2)'(listed);
  assign room           = (SLOT_W + 2)'(free_slots) >= slots_needed
                        & (unreserved & ~reserve_ports) == '0;
  assign replica_go     = state == REPLICA & pace == 2'd0 & slot_valid & free_valid;
  assign last_replica   = (remaining & ~(NUM_PORTS'(1) << member)) == '0;

  assign multicast_take = state == IDLE & multicast_valid;
  assign enqueue        = replica_go;
  // busy from the cycle after a multicast word is taken until the last
  // replica or the drop
  assign next_busy      = multicast_take
                        | (busy & ~(state == CHECK & members == '0 & ~reread)
                                & ~(replica_go & last_replica));
  assign busy           = state != IDLE;
  // Member ports are reserved one by one as they gain room, and dispatch waits
  // only in the cycles that reserve. In-flight entries are taken one replica at
  // a time, and one entry is kept back from dispatch while the next replica is
  // due. This cannot deadlock, because the node joins its list only after its
  // last replica, so no entry can wait on it while it still needs one.
  assign reserve_ports  = state == RESERVE ? unreserved & port_room : '0;
  assign dispatch_hold  = (reserve_ports != '0) | replica_go;
  assign slot_take      = (state == PARENT & slot_valid) | replica_go;

  // A table write to the group after its word was read sends the descriptor
  // back to read the word again, keeping the reservations of ports that stay
  // members. The reservations of ports that left are returned one per cycle
  // through the early-complete count whenever it is free.
  assign unreserve_valid = returning[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      reserve_count     <= '0;
      pace              <= '0;
      empty_group_error <= 1'b0;
      stale             <= 1'b0;
      reread            <= 1'b0;
      held              <= '0;
      returning         <= '0;
      unreserve_port    <= '0;
    end else begin
      empty_group_error <= 1'b0;
      stale             <= state != READ & (stale | rewrite);
      if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      reserve_count <= (INFLIGHT_W + 1)'((state == RESERVE & room) | state == PARENT
                                         | (state == REPLICA & ~replica_go & pace <= 2'd1));
      case (state)
        IDLE: begin
          if (multicast_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (own_read) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          state <= DATA;
        end
        DATA: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= stale | rewrite ? READ : CHECK;
        end
        CHECK: begin
          if (reread) begin
            reread         <= 1'b0;
            held           <= held & members;
            returning      <= held & ~members;
            unreserve_port <= '0;
            state          <= RELEASE;
          end else if (members == '0) begin
            empty_group_error <= 1'b1;
            state             <= IDLE;
          end else begin
            state <= RESERVE;
          end
        end
        RESERVE: begin
          held <= held | reserve_ports;
          if (stale) begin
            reread <= 1'b1;
            state  <= READ;
          end else if (room) begin
            held  <= '0;
            state <= listed ? PARENT : REPLICA;
          end
        end
        RELEASE: begin
          if (returning == '0) begin
            reread <= stale;
            state  <= stale ? READ : CHECK;
          end else if (!returning[0] || !early_complete_valid) begin
            returning      <= returning >> 1;
            unreserve_port <= unreserve_port + PORT_W'(1);
          end
        end
        PARENT: begin
          if (slot_valid) begin
            state <= REPLICA;
          end
        end
        REPLICA: begin
          if (replica_go) begin
            pace <= 2'd3;
            if (last_replica) begin
              state <= listed ? NODE : IDLE;
            end
          end
        end
        default: begin
          if (node_accept) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (multicast_take) begin
      descriptor_q      <= multicast_descriptor;
      multicast_group_q <= multicast_group;
    end
    if (state == CAPTURE) begin
      word_q <= table_word;
    end
    if (state == CHECK) begin
      unreserved   <= members & ~held;
    end else if (state == RESERVE) begin
      unreserved   <= unreserved & ~port_room;
    end
    if (state == CHECK) begin
      remaining    <= members;
      member_count <= 5'($countones(members));
    end else if (replica_go) begin
      remaining[member] <= 1'b0;
    end
    if (state == PARENT) begin
      parent <= slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Replica entry and descriptor
  // ---------------------------------------------------------------------------
  logic [2:0] copy_index;

  assign copy_index = word_q[4*member +: 3];

  always_comb begin
    alloc                      = replica_go;
    alloc_entry.port           = member;
    alloc_entry.slot           = slot;
    alloc_entry.node           = listed ? parent : slot;
    alloc_entry.list           = list_hash(descriptor_q.tag);
    alloc_entry.tag            = descriptor_q.tag;
    alloc_entry.atomic_queue   = atomic_hash(descriptor_q.tag);
    alloc_entry.listed         = listed;
    alloc_entry.pending        = ~atomic & ~replica_direct;
    alloc_entry.switch_request = atomic;
    alloc_entry.atomic_arrival = atomic;
    alloc_entry.delivered      = ~atomic & replica_direct;
    alloc_entry.word_number    = replica_word_number;
  end

  assign replica_port = member;

  always_comb begin
    descriptor_write      = replica_go;
    descriptor_slot       = slot;
    descriptor_data       = descriptor_q;
    descriptor_data.group = {1'b0, copy_index};
  end

  assign node_valid = state == NODE;
  assign node_slot  = parent;
  assign node_list  = list_hash(descriptor_q.tag);

endmodule
