// =============================================================================
// sch_pkg.sv : sizes, field layouts and codes of the scheduler
// =============================================================================

package sch_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int N_INFLIGHT  = 32;
  localparam int HANDLE_W    = 8;
  localparam int NUM_PORTS   = 16;
  localparam int PORT_W      = 4;
  localparam int NUM_GROUPS  = 16;
  localparam int GROUP_W     = 4;
  localparam int NUM_SLOTS   = 4096;
  localparam int SLOT_W      = 12;
  localparam int NUM_LISTS   = 1024;
  localparam int LIST_W      = 10;
  localparam int NUM_AQUEUES = 256;
  localparam int AQUEUE_W    = 8;
  localparam int TAG_W       = 32;
  localparam int BUFFER_W    = 26;
  localparam int MCAST_W     = 8;
  localparam int LIMIT_W     = 4;
  localparam int NUM_MACROS  = 24;

  // ---------------------------------------------------------------------------
  // Tag types
  // ---------------------------------------------------------------------------
  localparam logic [1:0] TAG_ORDERED  = 2'b00;
  localparam logic [1:0] TAG_ATOMIC   = 2'b01;
  localparam logic [1:0] TAG_UNTAGGED = 2'b10;
  localparam logic [1:0] TAG_GRANT    = 2'b11;

  // ---------------------------------------------------------------------------
  // Command opcodes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CMD_SWITCH   = 2'b01;
  localparam logic [1:0] CMD_COMPLETE = 2'b10;

  // ---------------------------------------------------------------------------
  // Descriptor: tag 63:32, type 31:30, group 29:26, buffer handle 25:0
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [1:0]          tag_type;
    logic [GROUP_W-1:0]  group;
    logic [BUFFER_W-1:0] buffer;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Ingress word: parity 79:72, multicast group 71:64, descriptor 63:0
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]         parity;
    logic [MCAST_W-1:0] mcast_group;
    descriptor_t        descriptor;
  } ingress_word_t;

  // ---------------------------------------------------------------------------
  // Work output word: handle 71:64, descriptor or grant 63:0
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    descriptor_t         descriptor;
  } work_word_t;

  // ---------------------------------------------------------------------------
  // Command word: check 47:44, tag 43:12, type 11:10, handle 9:2, opcode 1:0
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]          check;
    logic [TAG_W-1:0]    tag;
    logic [1:0]          tag_type;
    logic [HANDLE_W-1:0] handle;
    logic [1:0]          opcode;
  } command_word_t;

  // ---------------------------------------------------------------------------
  // BIST bus from a March sequencer to its collars
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        active;
    logic        clear;
    logic        read;
    logic        write;
    logic [10:0] address;
    logic        data;
    logic        check;
    logic        expected;
  } bist_bus_t;

  // ---------------------------------------------------------------------------
  // Core sizes
  // ---------------------------------------------------------------------------
  localparam int INFLIGHT_W  = $clog2(N_INFLIGHT);
  localparam int LINK_W      = 39;
  localparam int TABLE_W     = 34;
  localparam int FRONT_W     = SLOT_W + 64;
  localparam int LIST_COPIES = 8;

  // ---------------------------------------------------------------------------
  // Link word: auxiliary 38:24, atomic link 23:12, queue link 11:0
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [14:0]       aux;
    logic [SLOT_W-1:0] atomic_link;
    logic [SLOT_W-1:0] queue_link;
  } link_word_t;

  // ---------------------------------------------------------------------------
  // Head and tail word of an ordered list or atomic queue
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0]        spare;
    logic              occupied;
    logic [SLOT_W-1:0] tail;
    logic [SLOT_W-1:0] head;
  } queue_word_t;

  // ---------------------------------------------------------------------------
  // Engine operations
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    OP_DISPATCH = 3'd0,
    OP_NODE     = 3'd1,
    OP_FOLLOW   = 3'd2,
    OP_COMPLETE = 3'd3,
    OP_SWITCH   = 3'd4,
    OP_SWITCHIN = 3'd5,
    OP_GRANT    = 3'd6,
    OP_FREE     = 3'd7
  } operation_t;

  // ---------------------------------------------------------------------------
  // In-flight entry: fields written at allocation
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] node;
    logic [LIST_W-1:0] list;
    logic [TAG_W-1:0]    tag;
    logic [AQUEUE_W-1:0] atomic_queue;
    logic                listed;
    logic                pending;
    logic              switch_request;
    logic              atomic_arrival;
    logic              delivered;
    logic [5:0]        word_number;
  } entry_init_t;

  // fields read when an operation issues
  typedef struct packed {
    logic [PORT_W-1:0]   port;
    logic [SLOT_W-1:0]   slot;
    logic [SLOT_W-1:0]   node;
    logic [LIST_W-1:0]   list;
    logic [AQUEUE_W-1:0] atomic_queue;
    logic                listed;
  } entry_static_t;

  // state read when an operation decides
  typedef struct packed {
    logic              valid;
    logic [PORT_W-1:0] port;
    logic              listed;
    logic              at_head;
    logic              delivered;
    logic              pending;
    logic              first;
    logic              switch_request;
    logic              waiting;
    logic              hold;
    logic [5:0]        word_number;
  } entry_state_t;

  // update written when an operation decides
  typedef struct packed {
    logic                  valid;
    logic [INFLIGHT_W-1:0] index;
    logic                  release_entry;
    logic                  listed_set;
    logic                  listed_clear;
    logic                  at_head_set;
    logic                  at_head_clear;
    logic                  switch_set;
    logic                  switch_clear;
    logic                  waiting_set;
    logic                  waiting_clear;
    logic                  queue_head_set;
    logic                  queue_head_clear;
    logic                  hold_set;
    logic                  hold_clear;
    logic                  pending_set;
    logic                  pending_first;
    logic                  tag_write;
    logic [TAG_W-1:0]      tag;
  } entry_update_t;
  // entry freed by a COMPLETE decided early in the engine
  typedef struct packed {
    logic                  valid;
    logic [INFLIGHT_W-1:0] index;
    logic [PORT_W-1:0]     port;
    logic                  release_tag;
    logic [AQUEUE_W-1:0]   queue;
  } early_complete_t;

  // ---------------------------------------------------------------------------
  // Hashes
  // ---------------------------------------------------------------------------
  function automatic logic [LIST_W-1:0] list_hash(input logic [TAG_W-1:0] tag);
    list_hash = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'd0, tag[31:30]};
  endfunction

  function automatic logic [AQUEUE_W-1:0] atomic_hash(input logic [TAG_W-1:0] tag);
    atomic_hash = tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24];
  endfunction

  // ---------------------------------------------------------------------------
  // Parity and check bits (even: each group and its bit hold an even count of ones)
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] descriptor_parity(input logic [63:0] data);
    for (int i = 0; i < 8; i++) begin
      descriptor_parity[i] = ^data[8*i +: 8];
    end
  endfunction

  function automatic logic [3:0] command_check(input logic [43:0] data);
    for (int i = 0; i < 4; i++) begin
      command_check[i] = ^data[11*i +: 11];
    end
  endfunction

endpackage
