// =============================================================================
// sch_apb_bridge.sv : APB slave and handshake into the core domain
// =============================================================================

module sch_apb_bridge (
  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_mode,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core domain
  input  logic        clk,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

endmodule
