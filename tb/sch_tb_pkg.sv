// =============================================================================
// sch_tb_pkg.sv : testbench constants and word builders
// =============================================================================

package sch_tb_pkg;

  import sch_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_FREE_SLOTS    = 12'h008;
  localparam logic [11:0] REG_ENQUEUE_COUNT = 12'h010;
  localparam logic [11:0] REG_DEQUEUE_COUNT = 12'h014;
  localparam logic [11:0] REG_ERROR_BASE    = 12'h020;
  localparam logic [11:0] REG_PORT_CONFIG   = 12'h040;
  localparam logic [11:0] REG_LINK_QUEUE    = 12'h080;
  localparam logic [11:0] REG_BIST_CYCLES   = 12'h084;
  localparam logic [11:0] REG_GROUP_TABLE   = 12'h800;

  localparam logic [31:0] ID_VALUE          = 32'h5C4D_0100;
  localparam logic [31:0] IDCODE_VALUE      = 32'h15C4_D001;
  localparam logic [31:0] PORT_CONFIG_RESET = 32'h0008_FFFF;

  // ---------------------------------------------------------------------------
  // Error counters, in address order
  // ---------------------------------------------------------------------------
  localparam int ERR_PARITY      = 0;
  localparam int ERR_FORMAT      = 1;
  localparam int ERR_EMPTY_GROUP = 2;
  localparam int ERR_COMMAND     = 3;
  localparam int ERR_HANDLE      = 4;
  localparam int ERR_STATE       = 5;
  localparam int NUM_ERRORS      = 6;

  // ---------------------------------------------------------------------------
  // TAP instructions
  // ---------------------------------------------------------------------------
  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_BIST    = 4'b1000;
  localparam logic [3:0] IR_BYPASS  = 4'b1111;
  localparam int         BIST_DR_W  = 26;

  // ---------------------------------------------------------------------------
  // Timing rules of the interface
  // ---------------------------------------------------------------------------
  localparam int CORE_RESET_CYCLES = 80;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int TAP_RESET_CYCLES  = 4;
  localparam int INIT_CYCLES       = 2200;
  localparam int SWITCH_GRANT_MAX  = 14;
  localparam int BIST_LIMIT        = 21000;

  // ---------------------------------------------------------------------------
  // Word builders
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] make_descriptor(logic [31:0] tag, logic [1:0] tag_type,
                                                  logic [3:0] group, logic [25:0] buffer);
    return {tag, tag_type, group, buffer};
  endfunction

  function automatic logic [79:0] make_ingress(logic [63:0] descriptor, logic [7:0] mcast);
    return {descriptor_parity(descriptor), mcast, descriptor};
  endfunction

  function automatic logic [47:0] make_command(logic [1:0] opcode, logic [7:0] handle,
                                               logic [1:0] tag_type, logic [31:0] tag);
    logic [43:0] body;
    body = {tag, tag_type, handle, opcode};
    return {command_check(body), body};
  endfunction

  function automatic logic [47:0] make_switch(logic [7:0] handle, logic [31:0] tag);
    return make_command(CMD_SWITCH, handle, TAG_ATOMIC, tag);
  endfunction

  function automatic logic [47:0] make_complete(logic [7:0] handle);
    return make_command(CMD_COMPLETE, handle, 2'b00, 32'd0);
  endfunction

  // Buffer handles are a bijective scramble of the record number, so every
  // bit of the field toggles and a delivery names its record.
  localparam logic [25:0] BUFFER_MUL = 26'h1E3_7A5B;
  localparam logic [25:0] BUFFER_INV = 26'h0E9_25D3;

  function automatic logic [25:0] buffer_of_record(int record);
    logic [25:0] number;
    number = 26'(record);
    return 26'(number * BUFFER_MUL);
  endfunction

  function automatic int record_of_buffer(logic [25:0] buffer);
    return int'(26'(buffer * BUFFER_INV));
  endfunction

  // ---------------------------------------------------------------------------
  // Group table word helpers
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] group_members(logic [63:0] word);
    logic [15:0] members;
    for (int p = 0; p < NUM_PORTS; p++) begin
      members[p] = word[4*p+3];
    end
    return members;
  endfunction

  function automatic logic [2:0] group_copy_index(logic [63:0] word, int port);
    return word[4*port +: 3];
  endfunction

endpackage
