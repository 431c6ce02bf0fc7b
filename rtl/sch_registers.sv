// =============================================================================
// sch_registers.sv : APB register block in the core domain
// =============================================================================

module sch_registers
  import sch_pkg::*;
(
  // APB
  input  logic                               apb_clk,
  input  logic                               apb_rst_n,
  input  logic                               scan_mode,
  input  logic [11:0]                        apb_paddr,
  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [31:0]                        apb_pwdata,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,

  // core clock and synchronized core reset
  input  logic                               clk,
  input  logic                               rst_n,

  // status
  input  logic                               init_done,
  input  logic                               bist_active,
  input  logic [7:0]                         inflight_count,
  input  logic [12:0]                        free_slots,
  input  logic [7:0]                         link_queue_depth,
  input  logic [15:0]                        bist_cycles,

  // events
  input  logic                               enqueue,
  input  logic                               dequeue,
  input  logic                               parity_error,
  input  logic                               format_error,
  input  logic                               empty_group_error,
  input  logic [NUM_PORTS-1:0]               command_error,
  input  logic [NUM_PORTS-1:0]               handle_error,
  input  logic [NUM_PORTS-1:0]               state_error,

  // port configuration
  output logic [NUM_PORTS-1:0][NUM_GROUPS-1:0] port_group_mask,
  output logic [NUM_PORTS-1:0][LIMIT_W-1:0]    port_limit,

  // group table access
  output logic                               gt_req,
  output logic                               gt_write,
  output logic [7:0]                         gt_addr,
  output logic [63:0]                        gt_wdata,
  input  logic                               gt_ack,
  input  logic [63:0]                        gt_rdata
);

endmodule
