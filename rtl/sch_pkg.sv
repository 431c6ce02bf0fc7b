// =============================================================================
// sch_pkg.sv : sizes, field layouts and codes of the scheduler
// =============================================================================

package sch_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int N_INFLIGHT  = 128;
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
