// =============================================================================
// tartu_sch.sv : ordered and atomic work scheduler, top level
// =============================================================================

module tartu_sch
  import sch_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // ingress from the packet parser
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [79:0] ing_data,

  // core-cluster ports 0 to 15
  output logic        port0_work_valid,
  input  logic        port0_work_ready,
  output logic [71:0] port0_work_data,
  input  logic        port0_cmd_valid,
  output logic        port0_cmd_ready,
  input  logic [47:0] port0_cmd_data,

  output logic        port1_work_valid,
  input  logic        port1_work_ready,
  output logic [71:0] port1_work_data,
  input  logic        port1_cmd_valid,
  output logic        port1_cmd_ready,
  input  logic [47:0] port1_cmd_data,

  output logic        port2_work_valid,
  input  logic        port2_work_ready,
  output logic [71:0] port2_work_data,
  input  logic        port2_cmd_valid,
  output logic        port2_cmd_ready,
  input  logic [47:0] port2_cmd_data,

  output logic        port3_work_valid,
  input  logic        port3_work_ready,
  output logic [71:0] port3_work_data,
  input  logic        port3_cmd_valid,
  output logic        port3_cmd_ready,
  input  logic [47:0] port3_cmd_data,

  output logic        port4_work_valid,
  input  logic        port4_work_ready,
  output logic [71:0] port4_work_data,
  input  logic        port4_cmd_valid,
  output logic        port4_cmd_ready,
  input  logic [47:0] port4_cmd_data,

  output logic        port5_work_valid,
  input  logic        port5_work_ready,
  output logic [71:0] port5_work_data,
  input  logic        port5_cmd_valid,
  output logic        port5_cmd_ready,
  input  logic [47:0] port5_cmd_data,

  output logic        port6_work_valid,
  input  logic        port6_work_ready,
  output logic [71:0] port6_work_data,
  input  logic        port6_cmd_valid,
  output logic        port6_cmd_ready,
  input  logic [47:0] port6_cmd_data,

  output logic        port7_work_valid,
  input  logic        port7_work_ready,
  output logic [71:0] port7_work_data,
  input  logic        port7_cmd_valid,
  output logic        port7_cmd_ready,
  input  logic [47:0] port7_cmd_data,

  output logic        port8_work_valid,
  input  logic        port8_work_ready,
  output logic [71:0] port8_work_data,
  input  logic        port8_cmd_valid,
  output logic        port8_cmd_ready,
  input  logic [47:0] port8_cmd_data,

  output logic        port9_work_valid,
  input  logic        port9_work_ready,
  output logic [71:0] port9_work_data,
  input  logic        port9_cmd_valid,
  output logic        port9_cmd_ready,
  input  logic [47:0] port9_cmd_data,

  output logic        port10_work_valid,
  input  logic        port10_work_ready,
  output logic [71:0] port10_work_data,
  input  logic        port10_cmd_valid,
  output logic        port10_cmd_ready,
  input  logic [47:0] port10_cmd_data,

  output logic        port11_work_valid,
  input  logic        port11_work_ready,
  output logic [71:0] port11_work_data,
  input  logic        port11_cmd_valid,
  output logic        port11_cmd_ready,
  input  logic [47:0] port11_cmd_data,

  output logic        port12_work_valid,
  input  logic        port12_work_ready,
  output logic [71:0] port12_work_data,
  input  logic        port12_cmd_valid,
  output logic        port12_cmd_ready,
  input  logic [47:0] port12_cmd_data,

  output logic        port13_work_valid,
  input  logic        port13_work_ready,
  output logic [71:0] port13_work_data,
  input  logic        port13_cmd_valid,
  output logic        port13_cmd_ready,
  input  logic [47:0] port13_cmd_data,

  output logic        port14_work_valid,
  input  logic        port14_work_ready,
  output logic [71:0] port14_work_data,
  input  logic        port14_cmd_valid,
  output logic        port14_cmd_ready,
  input  logic [47:0] port14_cmd_data,

  output logic        port15_work_valid,
  input  logic        port15_work_ready,
  output logic [71:0] port15_work_data,
  input  logic        port15_cmd_valid,
  output logic        port15_cmd_ready,
  input  logic [47:0] port15_cmd_data,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

endmodule
